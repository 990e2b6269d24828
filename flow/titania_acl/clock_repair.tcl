# ============================================================================
# clock_repair.tcl
# Clock-pin slew of the top's tree, and the port registers about their mean
# ============================================================================

# Sourced by post_cts.tcl on the placement estimate. Its global-route mode
# (-global_routing) and the port register trim served the pass on the
# global routes of the second release run (top-r17), since left
# (post_global_route.tcl). Sign-off allows 60 ps at a
# register's clock pin at TT, and the project's own check holds every
# clock-tree pin to 60 ps at SS. The tree builder works to the buffers' own
# Liberty limit.
#
# The release run of revision a (top-r16) showed why a second pass is
# needed. Its tree stage left every clock-tree pin under 50 ps at SS on the
# placement estimate, and its port registers within 16 ps of each other
# (678.9 to 694.9 ps). On the global routes of the same database, the own
# check read 88.7 ps at leaf buffer inputs and clock gates, and the port
# registers spread 49.7 ps (768.2 to 817.9 ps). The estimate has no vias,
# and every clock pin on M1 reaches its M4 route through three. The
# partition's own second pass on the global routes (flow/scripts/
# post_global_route.tcl) had closed the same gap there.

# Nets of the register tree, from the clock pins up to the root. With
# trunk set, the partitions' clock pins count too, so that the trunk's long
# nets to its taps are held to the limit as well.
proc clock_repair_nets {trunk} {
  set nets [dict create]
  set sinks [all_registers -clock_pins]
  if {$trunk} {
    set sinks [concat $sinks [get_pins -quiet u_partition_*/clk]]
  }
  set queue [get_nets -of_objects $sinks]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[dict exists $nets $name]} {
      continue
    }
    dict set nets $name $net
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_hierarchical] || [string match acl_partition [get_property $cell ref_name]]} {
      continue
    }
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {[sta::is_clock $input]} {
        lappend queue [get_nets -of_objects $input]
      }
    }
  }
  return [dict values $nets]
}

# sta::pin_location gives metres; this gives um
proc clock_repair_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [sta::pin_location $pin] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $pins]
  return [list [expr {1e6 * $x / $count}] [expr {1e6 * $y / $count}]]
}

# Pins within reach um of each group's first pin, in groups
proc clock_repair_clusters {pins reach} {
  set clusters {}
  foreach pin $pins {
    lassign [sta::pin_location $pin] x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] first_x first_y members
      if {abs($x - $first_x) + abs($y - $first_y) <= $reach * 1e-6} {
        lset clusters $index [list $first_x $first_y [concat $members [list $pin]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y [list $pin]]
    }
  }
  return [lmap cluster $clusters {lindex $cluster 2}]
}

# A buffer ahead of the load pins, at x, y in um. On the placement estimate
# the resizer inserts it. Inside the incremental global route its
# insert_buffer stops with EST-0104 once a buffer has been sized, so it is
# made in the database there, where the incremental route picks up its nets
# and the caller's detailed placement legalizes it.
set ::clock_repair_count 0
proc clock_repair_buffer {master prefix pins x y parasitics} {
  set name ${prefix}_$::clock_repair_count
  incr ::clock_repair_count
  if {$parasitics ne "-global_routing"} {
    insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name $name
    return
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name ${prefix}_$::clock_repair_count
    incr ::clock_repair_count
  }
  set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
  set input  [[lindex $iterms 0] getNet]
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}

# Every clock buffer that drives a pin above the limit at SS goes one size
# up. Where the largest size still does, the pins over the limit get a
# BUFx12 for each group within 30 um, at the group's centre, or half way
# from the driver where the group lies over 60 um away. Buffers first,
# since insert_buffer refuses to run on parasitics that a master swap has
# left stale (EST-0104).
proc clock_slew_repair {limit parasitics} {
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
             BUFx24_ASAP7_75t_L}
  set trunk   [expr {$parasitics eq "-global_routing"}]
  set buffers 0
  set sized   0
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics $parasitics
    set changed   0
    set over_pins 0
    set resized   {}
    set split     {}
    foreach net [clock_repair_nets $trunk] {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        continue
      }
      set over {}
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        if {[get_property $pin slew_max] > $limit} {
          lappend over $pin
        }
      }
      if {![llength $over]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$driver instance]]
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$size >= 0 && $size < [llength $sizes] - 1} {
        lappend resized [list $inst [lindex $sizes [expr {$size + 1}]]]
      } else {
        lappend split [list $driver $over]
      }
      incr changed
      incr over_pins [llength $over]
    }

    foreach entry $split {
      lassign $entry driver over
      lassign [clock_repair_centre [list $driver]] driver_x driver_y
      foreach cluster [clock_repair_clusters $over 30.0] {
        lassign [clock_repair_centre $cluster] load_x load_y
        set x $load_x
        set y $load_y
        if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > 60.0} {
          set x [expr {($load_x + $driver_x) / 2.0}]
          set y [expr {($load_y + $driver_y) / 2.0}]
        }
        clock_repair_buffer BUFx12_ASAP7_75t_L clock_slew $cluster $x $y $parasitics
        incr buffers
      }
    }
    foreach entry $resized {
      lassign $entry inst master
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr sized
    }
    utl::info FLW 225 "Clock slew round $round: $over_pins pins over $limit ps on $changed nets, $buffers buffers added"
    if {!$changed} {
      break
    }
  }
  return [list $sized $buffers]
}

# Port registers: the capture registers of the stream inputs and the launch
# registers of the stream outputs
proc clock_repair_port_pins {} {
  set cells [concat \
    [get_fanout -from [get_ports {desc_valid desc_data[*] verdict_ready}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {desc_ready verdict_valid verdict_data[*]}] -startpoints_only -only_cells]]
  set pins {}
  foreach cell [lsort -unique $cells] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

proc clock_repair_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Worst setup slack of the paths that the registers of these clock pins
# launch
proc clock_repair_launch_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# The specification (section 5.2) holds each port register within 30 ps of
# the port registers' mean arrival. A leaf net whose port registers arrive
# more than EARLY ps before that mean, by their late arrival, gets a BUFx12
# ahead of all its loads, at their centre, where the paths its registers
# launch keep GUARD ps of setup slack. Returns the number of nets delayed.
#
# On the release's tree at global route (trials grt-t2 and grt-t3), EARLY of
# 10 ps left the port registers 747.0 to 785.3 ps by the own check's
# measure (the mean of early and late arrival at SS), 4.9 ps over the bound
# at the top. Delaying every net more than 20 ps before the latest register
# instead spread them to 76.3 ps, because the second slew round then put
# repeaters ahead of the new delay buffers. The late arrival that this pass
# reads at two corners is not the own check's measure, which is the cause
# of the remaining gap.
proc clock_port_trim {early guard parasitics} {
  set port_pins  [clock_repair_port_pins]
  set port_names [lmap pin $port_pins {get_full_name $pin}]
  set delayed 0
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics $parasitics
    set mean [clock_repair_mean $port_pins]
    set nets [dict create]
    foreach pin $port_pins {
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set changed 0
    dict for {name on_ports} $nets {
      if {$mean - [clock_repair_mean $on_ports] <= $early} {
        continue
      }
      set loads [get_pins -of_objects [get_nets $name] -filter "direction==input"]
      if {[clock_repair_launch_slack $loads] < $guard} {
        continue
      }
      lassign [clock_repair_centre $loads] x y
      clock_repair_buffer BUFx12_ASAP7_75t_L clock_port_delay $loads $x $y $parasitics
      incr changed
    }
    estimate_parasitics $parasitics
    set arrivals [lsort -real [lmap pin $port_pins {get_property $pin arrival_max_rise}]]
    utl::info FLW 186 [format "Port registers on %s round %d: %d nets delayed, from %.1f to %.1f ps, mean %.1f ps" \
      [string trimleft $parasitics -] $round $changed [lindex $arrivals 0] [lindex $arrivals end] \
      [clock_repair_mean $port_pins]]
    incr delayed $changed
    if {$changed == 0} {
      break
    }
  }
  return $delayed
}
