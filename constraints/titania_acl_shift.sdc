# ==============================================================================
# titania_acl_shift.sdc
# Top-level constraints, scan shift mode
# ==============================================================================

# Units are ps and fF, as in the kit's Liberty.

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift: every scan flop takes its scan input, clock gates are open, and
# the reset synchronizer is bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Boundary drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Port delays count from the register nearest the mean clock arrival of the
# top's registers. Flat timing (scripts/flat_timing.sh) sees the partitions'
# flops as registers too, which would move that mean, so it names the
# register that the top's sign-off picked in ::port_reference(scan_clk).
if {[info exists ::port_reference(scan_clk)]} {
  set outside [list -clock scan_clk -reference_pin [get_pins $::port_reference(scan_clk)]]
} else {
  set outside [at_mean_arrival scan_clk]
}

# Every port gets half of the 10 ns shift cycle on each side.
set budget_max 5000
set budget_min 0

# ------------------------------------------------------------------------------
# Descriptor stream, west edge
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max $budget_max [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$outside -min $budget_min [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max $budget_max [get_ports desc_ready]
set_output_delay {*}$outside -min $budget_min [get_ports desc_ready]

# ------------------------------------------------------------------------------
# Verdict stream, east edge
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max $budget_max [get_ports verdict_ready]
set_input_delay  {*}$outside -min $budget_min [get_ports verdict_ready]
set_output_delay {*}$outside -max $budget_max [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$outside -min $budget_min [get_ports {verdict_valid verdict_data[*]}]

# ------------------------------------------------------------------------------
# Scan and test, north edge
# ------------------------------------------------------------------------------

set test_inputs [get_ports {scan_en test_mode scan_in[*]}]

set_input_delay  {*}$outside -max $budget_max $test_inputs
set_input_delay  {*}$outside -min $budget_min $test_inputs
set_output_delay {*}$outside -max $budget_max [get_ports scan_out[*]]
set_output_delay {*}$outside -min $budget_min [get_ports scan_out[*]]

# ------------------------------------------------------------------------------
# Reset, south edge
# ------------------------------------------------------------------------------

# With the synchronizer bypassed, the tester drives rst_n as a synchronous
# control.
set_input_delay  {*}$outside -max $budget_max [get_ports rst_n]
set_input_delay  {*}$outside -min $budget_min [get_ports rst_n]
