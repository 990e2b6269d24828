# ============================================================================
# post_cts.tcl
# Port budgets on the built tree, then repair
# ============================================================================

# The SDC takes its port delays from the mean clock arrival at the port
# registers, which only exists once the tree is built, so it is read again
# here before any timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Scan data passes the north pins only through an AND with scan_en, which
# sign-off holds low in func, so these paths live only in shift at 10 ns. The
# flow leaves scan_en free, and once the tree puts the partitions' flops
# about 660 ps after the clock pin these paths would be chased at 900 MHz.
# Their setup is taken over nine cycles here, and their hold stays as it is.
set_multicycle_path -setup 9 -from [get_ports scan_in[*]]
set_multicycle_path -hold 8 -from [get_ports scan_in[*]]
set_multicycle_path -setup 9 -to [get_ports scan_out[*]]
set_multicycle_path -hold 8 -to [get_ports scan_out[*]]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk against the register tree
# ----------------------------------------------------------------------------

# The partitions' flops are clocked at the pin's arrival plus the internal
# insertion delay of the partition's slow view. Buffers go ahead of the
# later side's branches until the partitions' flops and the top's registers
# arrive within a buffer's delay of each other.
set view [open [lindex $::env(ADDITIONAL_LIBS) 0]]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> internal
close $view

proc clock_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match u_partition_* [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}
set partition_pins [get_pins u_partition_*/clk]
set trunk_delays 0
for {set round 0} {$round < 40} {incr round} {
  set registers  [clock_mean $register_pins]
  set partitions [expr {[clock_mean $partition_pins] + $internal}]
  set difference [expr {$registers - $partitions}]
  if {abs($difference) < 15.0} {
    break
  }
  if {$difference > 0} {
    set loads [get_pins {clock_trunk_west/A clock_trunk_east/A}]
  } else {
    set loads [get_pins clock_register_root/A]
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
    -buffer_name clock_balance_$round -net_name clock_balance_$round
  estimate_parasitics -placement
  incr trunk_delays
}
utl::info FLW 182 [format "Registers at %.1f ps, partitions' flops at %.1f ps (internal %.1f), %d buffers added" \
  $registers $partitions $internal $trunk_delays]

# The top's own registers spread over about 300 ps below the root, and hold
# repair along the scan links needed more than the default fifth of the
# instances in buffers (RSZ-0060 at 7,127).
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
