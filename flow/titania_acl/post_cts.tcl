# ============================================================================
# post_cts.tcl
# Port budgets on the built tree, then repair
# ============================================================================

# The SDC takes its port delays from the mean clock arrival at the port
# registers, which only exists once the tree is built, so it is read again
# here before any timing repair.
set ::clock_tree_built 1
proc read_flow_constraints {} {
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
}
read_flow_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaves and taps
# ----------------------------------------------------------------------------

# The tree builder balances each net it is given on its own: a clock gate's
# registers arrive a gate and a buffer after the free registers beside them,
# and the west end's registers about 250 ps before the retirement entries.
# On top-r11 the registers spread from 457 to 842 ps, and hold repair took
# 6,453 buffers, most of them on scan links between registers of different
# arrival; 2,700 lay among the retirement entries, whose global route then
# overflowed. Each leaf net whose registers
# arrive early against the late majority gets buffers ahead of its loads,
# one buffer for each 30 ps it is early, then one more round to trim. The
# trunk's four taps are evened out the same way against the latest tap.
proc leaf_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_partition_* $name]} {
      continue
    }
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $groups
}

proc pins_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set ::leaf_delay_count 0
proc delay_loads {pins count} {
  set cell [expr {[llength $pins] > 32 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  for {set index 0} {$index < $count} {incr index} {
    set name clock_leaf_delay_$::leaf_delay_count
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name $name
    incr ::leaf_delay_count
  }
}

# Target: the arrival below which three quarters of the registers lie
proc balance_leaves {pass} {
  set arrivals {}
  dict for {net pins} [leaf_groups] {
    foreach pin $pins {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {int(0.75 * [llength $arrivals])}]]
  for {set round 0} {$round < 3} {incr round} {
    set delayed 0
    dict for {net pins} [leaf_groups] {
      set count [expr {int(round(($target - [pins_mean $pins]) / $::leaf_step))}]
      if {$count > 0} {
        delay_loads $pins $count
        incr delayed
      }
    }
    estimate_parasitics -placement
    utl::info FLW 183 [format "Leaf pass %d round %d: %d nets delayed toward %.1f ps, %d buffers in all" \
      $pass $round $delayed $target $::leaf_delay_count]
    if {$delayed == 0} {
      break
    }
  }
}
set ::leaf_step 30.0
balance_leaves 0

set taps [get_cells clock_trunk_tap_*]
set tap_pins [dict create]
foreach tap $taps {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $tap]/Y]] \
    -filter "direction==input"]
  dict set tap_pins [get_full_name $tap] $loads
}
for {set round 0} {$round < 3} {incr round} {
  set latest 0.0
  dict for {tap pins} $tap_pins {
    set latest [expr {max($latest, [pins_mean $pins])}]
  }
  set delayed 0
  dict for {tap pins} $tap_pins {
    set count [expr {int(round(($latest - [pins_mean $pins]) / $::leaf_step))}]
    if {$count > 0} {
      delay_loads $pins $count
      incr delayed
    }
  }
  estimate_parasitics -placement
  if {$delayed == 0} {
    break
  }
}
dict for {tap pins} $tap_pins {
  utl::info FLW 184 [format "%s: partition clock pins at %.1f ps" $tap [pins_mean $pins]]
}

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

# The root's buffers move every register, so the leaves are trimmed once
# more against the new arrivals. The port budgets follow the registers'
# mean arrival, which has moved since the SDC was read, so it is read again.
balance_leaves 1
read_flow_constraints
estimate_parasitics -placement

# Hold repair along the scan links needed more than the default fifth of the
# instances in buffers (RSZ-0060 at 7,127 on an early trial).
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
