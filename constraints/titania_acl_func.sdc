# ==============================================================================
# titania_acl_func.sdc
# Top-level constraints, functional mode
# ==============================================================================

# Units are ps and fF, as in the kit's Liberty.

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: scan shift and test mode are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Boundary drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Port delays count from the register nearest the mean clock arrival of the
# top's registers. Flat timing (scripts/flat_timing.sh) sees the partitions'
# flops as registers too, which would move that mean, so it names the
# register that the top's sign-off picked in ::port_reference(core_clk).
if {[info exists ::port_reference(core_clk)]} {
  set outside [list -clock core_clk -reference_pin [get_pins $::port_reference(core_clk)]]
} else {
  set outside [at_mean_arrival core_clk]
}

# ------------------------------------------------------------------------------
# Descriptor stream, west edge
# ------------------------------------------------------------------------------

# The parser is adjacent and takes 500 ps of the cycle.
set_input_delay  {*}$outside -max 500 [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports desc_ready]
set_output_delay {*}$outside -min 0   [get_ports desc_ready]

# ------------------------------------------------------------------------------
# Verdict stream, east edge
# ------------------------------------------------------------------------------

# The action stage is farther away and takes 560 ps.
set_input_delay  {*}$outside -max 560 [get_ports verdict_ready]
set_input_delay  {*}$outside -min 0   [get_ports verdict_ready]
set_output_delay {*}$outside -max 560 [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {verdict_valid verdict_data[*]}]

# ------------------------------------------------------------------------------
# Scan and test, north edge
# ------------------------------------------------------------------------------

# Half of the 1111 ps cycle on each side, rounded up to the next ps.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]

set_input_delay  {*}$outside -max 556 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 556 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0   [get_ports scan_out[*]]

# ------------------------------------------------------------------------------
# Reset, south edge
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously and only reaches the two synchronizer
# stages here, so its path is bounded to one cycle without clock latency, and
# its hold check is removed because the synchronizer resolves the release.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
