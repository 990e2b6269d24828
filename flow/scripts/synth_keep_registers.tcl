# ==============================================================================
# synth_keep_registers.tcl
# Keeps RTL registers through partition synthesis
# ==============================================================================

# ------------------------------------------------------------------------------
# Fill context
# ------------------------------------------------------------------------------

# The fill context is a tag compared against constants, so fsm takes it for a
# state machine and recodes its three flops into eight one-hot flops. Sign-off
# then finds no RTL register for them.
select -assert-min 1 {cache_pipeline*/w:fill_done_context}
setattr -set fsm_encoding {"none"} {cache_pipeline*/w:fill_done_context}

# ------------------------------------------------------------------------------
# Stored hit payload
# ------------------------------------------------------------------------------

# Bit 14 of a hit payload is always 1. opt_dff would fold each entry's copy
# into a constant through its undefined power-up value, and sign-off could
# then not match the result register that reads it. A defined power-up value
# keeps the flops. The netlist carries no power-up value.
select -assert-min 1 {result_queue*/w:g_entry[*].stored_payload_q}
setattr -set init 16'b0 {result_queue*/w:g_entry[*].stored_payload_q}
