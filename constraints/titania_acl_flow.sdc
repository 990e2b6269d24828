# ==============================================================================
# titania_acl_flow.sdc
# Top-level constraints of the flow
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

# scan_en is left free, so the flow times and repairs the shift paths at the
# functional clock. Sign-off holds it by case analysis in each mode's own
# file. test_mode only bypasses the reset synchronizer, and left free it
# would time rst_n to every register within the functional cycle, which no
# mode asks for. In shift mode rst_n has half the 10 ns cycle.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Boundary drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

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

# scan_en holds still in both sign-off modes and changes only between shift
# cycles of the 10 ns scan clock. The flow times its setup over nine
# functional cycles and leaves out its hold, so that repair does not chase
# the enable tree along the spine at 900 MHz.
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# Reset, south edge
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously and only reaches the two synchronizer
# stages here, so its path is bounded to one cycle without clock latency, as
# in the functional mode. Its removal check at those stages is kept, with
# the shift mode's budget: there the tester drives rst_n as a synchronous
# control (earliest at the reference register's edge), and sign-off times
# removal at both stages. With the check left out, as before, the flow never
# repaired it, and the routed tops missed it in shift mode at SS by 47.2 ps
# (top-r18) and 54.8 ps (top-b3), which only the ECO stage then mended. The
# functional mode keeps its false path, since the synchronizer resolves the
# release there. With the input delay set, the one-cycle bound counts from
# the reference register's edge, about 800 ps later than the functional
# mode's count: on top-b3's global routes the path then read 946.9 ps
# against 1111, which leaves the hold repair some 160 ps.
set_input_delay  {*}$outside -max 0 [get_ports rst_n]
set_input_delay  {*}$outside -min 0 [get_ports rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
