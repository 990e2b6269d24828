# ============================================================================
# eco_finish.tcl
# Fill, supplies and parasitics of the top ECO's database, in a session of
# its own
# ============================================================================

# Run by eco.tcl where the route ended in a later session of its own
# (eco_reroute.tcl), whose database the stage's session does not hold: reads
# ECO_FINISH_IN, places the fill, connects the supplies and writes
# ECO_FINISH_OUT and the parasitics ECO_FINISH_SPEF, as eco_route.tcl and
# eco.tcl do in the stage's session otherwise.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_FINISH_IN)
set_thread_count $::env(NUM_CORES)
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(ECO_FINISH_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_FINISH_SPEF)
