# ==============================================================================
# memory_clock.tcl
# Memory clock trees fed from their taps
# ==============================================================================

# Sourced by post_cts.tcl. The memory trees from pre_cts.tcl hang on no
# clock yet. Each root now gets a tap buffer next to the nearest pin of the
# ungated register tree's net whose arrival brings its memories nearest the
# flops' mean latency, less an advance. The tap adds almost no wire to the
# register tree, and the tap buffer drives the feed to the root at the
# channel's mouth.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Advance of each group's memories ahead of the flops, ps. The rule banks'
# read paths end in the probe compare, the partition's longest paths, while
# their address and write data have over 300 ps to spare at placement.
set advances {cache 0.0 rule 50.0}

# A tap lies within this distance of the root, um, and the feed's wire is
# taken at 0.4 ps per um. The tap buffer's size follows the feed's length,
# so that it stays within the slew limit.
set tap_reach  80.0
set wire_delay 0.4
set tap_sizes  {40.0 BUFx12_ASAP7_75t_L 60.0 BUFx16f_ASAP7_75t_L 1e9 BUFx24_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Ungated register tree
# ------------------------------------------------------------------------------

# A net of the tree is driven by a tree buffer whose chain of buffers and
# inverters reaches the clk port without a clock gate.
proc reaches_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return 0
}

# The memory trees themselves are left out.
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![llength [$net getBTerms]]
      && ![string match *memory_clock* [$net getName]] && [reaches_port $net]} {
    lappend tree_nets $net
  }
}
if {![llength $tree_nets]} {
  utl::error FLW 163 "No net of the ungated register tree found"
}

# The timer's pin for a database pin, by instance and pin name.
proc sta_pin {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
    -filter "name == [[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Distance from a point to the nearest pin of a net, and that pin's place,
# in database units
proc nearest_pin {net x y} {
  set best [list 1e12 $x $y]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $pin_x $pin_y]
    }
  }
  return $best
}

# The tap buffer next to a tap's nearest pin, sized for the feed from there
# to the root
proc move_tap {tap net root_x root_y sizes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [nearest_pin $net $root_x $root_y] feed x y
  foreach {length size} $sizes {
    if {$feed <= $length * $dbu} break
  }
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $tap swapMaster [[ord::get_db] findMaster $size]
  $tap setLocation [expr {round($x)}] [expr {round($y)}]
  return $feed
}

# Clock arrival at one memory clock pin below a root.
proc memory_pin {root} {
  set net [[$root findITerm Y] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return $iterm
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} { set next [$output getNet] }
      }
    }
    set net $next
  }
  utl::error FLW 166 "No memory below [$root getName]"
}

proc mean_flop_latency {} {
  set latencies {}
  foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] {
    lappend latencies [get_property [get_pins -of_objects $flop -filter "name == CLK"] arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# ------------------------------------------------------------------------------
# Taps by arrival
# ------------------------------------------------------------------------------

# The tree's delay below the tap is measured on the present tap, less the
# feed's wire. The tap buffer then moves to the net within reach whose
# arrival plus that delay and the new feed's wire comes nearest its target.
# Three rounds settle it, and each root keeps the best tap it has tried.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

# Each tap starts on the net nearest its root.
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
array set taps  {}
array set feeds {}
foreach root $::memory_clock_roots {
  set feed [odb::dbNet_create $block [string map {_root_ _feed_} [$root getName]]]
  $feed setSigType CLOCK
  set tap [odb::dbInst_create $block $master [string map {_root_ _tap_} [$root getName]]]
  $tap setPlacementStatus PLACED
  [$tap findITerm Y] connect $feed
  [$root findITerm A] connect $feed

  lassign [[$root findITerm A] getAvgXY] found x y
  set nearest [lsort -real -index 1 [lmap net $tree_nets {list $net [lindex [nearest_pin $net $x $y] 0]}]]
  set taps([$root getName])  $tap
  set feeds([$root getName]) [move_tap $tap [lindex $nearest 0 0] $x $y $tap_sizes]
}

array set tried {}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set mean_latency [mean_flop_latency]

  set candidates {}
  foreach net $tree_nets {
    set driver [driver_of $net]
    if {$driver ne ""} {
      lappend candidates [list $net [arrival $driver]]
    }
  }

  foreach root $::memory_clock_roots {
    set name    [$root getName]
    set tap     $taps($name)
    set current [[$tap findITerm A] getNet]
    lassign [[$root findITerm A] getAvgXY] found x y
    set target  [expr {$mean_latency - [dict get $advances [dict get $::memory_clock_groups $name]]}]
    set latency [arrival [memory_pin $root]]
    lappend tried($name) [list $current [expr {abs($latency - $target)}]]

    if {$round == 3} {
      set best [lindex [lsort -real -index 1 $tried($name)] 0 0]
    } else {
      set delay [expr {$latency - [arrival [driver_of $current]] - $wire_delay * $feeds($name) / $dbu}]
      set best  $current
      set error 1e9
      foreach candidate $candidates {
        lassign $candidate net net_arrival
        set distance [lindex [nearest_pin $net $x $y] 0]
        if {$distance > $tap_reach * $dbu} continue
        set miss [expr {abs($net_arrival + $delay + $wire_delay * $distance / $dbu - $target)}]
        if {$miss < $error} {
          set best  $net
          set error $miss
        }
      }
    }
    set feeds($name) [move_tap $tap $best $x $y $tap_sizes]
  }
}

estimate_parasitics -placement
foreach root $::memory_clock_roots {
  set pin [memory_pin $root]
  utl::info FLW 164 [format "%s clocked at %.1f ps, slew %.1f ps, from %s; flops at %.1f ps on average" \
    [[$pin getInst] getName] [arrival $pin] [get_property [sta_pin $pin] slew_max] \
    [[[$taps([$root getName]) findITerm A] getNet] getName] $mean_latency]
}
