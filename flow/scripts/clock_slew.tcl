# ==============================================================================
# clock_slew.tcl
# Clock nets held to the slew limit at SS
# ==============================================================================

# Sourced by post_cts.tcl, and by post_global_route.tcl with the routes'
# parasitics. The tree builder takes the buffers' own slew limit from
# Liberty, far above the 60 ps that sign-off allows at a clock pin, and each
# of its last branches drives its sinks unbuffered. Where those sinks lie
# both in the logic band and down a pin channel, such a net runs 60 to
# 100 um, and its wire misses the limit behind any buffer size.
#
# A tree buffer whose net comes within 20% of the limit goes one size up.
# At the largest size, and behind a clock gate or the clock port, a net
# above the limit has the sinks on its far side moved behind a new buffer
# half way out to them instead. Sizing comes first and starts early, since
# a larger buffer speeds its subtree by a few ps, while a repeater delays
# its sinks by some 15 ps against the rest of the tree.
#
# After placement the limit is 40 ps. The global routes came out up to 20%
# slower than the placement estimate on most clock nets, and the tree is to
# stay within 50 ps at SS on them.
if {![info exists ::clock_slew_limit]} {
  set ::clock_slew_limit       40.0
  set ::clock_slew_parasitics -placement
}
set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
           BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set repeater BUFx12_ASAP7_75t_L

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc timer_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# The sinks nearer the farthest sink's side than the driver's, by a few
# rounds of two-means from the driver and the farthest sink
proc far_sinks {x y sinks} {
  set far [lindex [lsort -real -decreasing -index 3 \
    [lmap sink $sinks {concat $sink [distance $x $y {*}[lrange $sink 1 2]]}]] 0]
  set centres [list $x $y {*}[lrange $far 1 2]]
  for {set step 0} {$step < 4} {incr step} {
    set groups {{} {}}
    foreach sink $sinks {
      lassign $sink iterm sink_x sink_y
      set side [expr {[distance {*}[lrange $centres 2 3] $sink_x $sink_y]
                      < [distance {*}[lrange $centres 0 1] $sink_x $sink_y]}]
      lset groups $side [concat [lindex $groups $side] [list $sink]]
    }
    foreach side {0 1} {
      set group [lindex $groups $side]
      if {[llength $group]} {
        lset centres [expr {2 * $side}] \
          [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
        lset centres [expr {2 * $side + 1}] \
          [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group])}]
      }
    }
  }
  return [list [lindex $groups 1] {*}[lrange $centres 2 3]]
}

set added 0
if {![info exists ::clock_slew_grt_count]} {
  set ::clock_slew_grt_count 0
}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics $::clock_slew_parasitics

  # Nets near or above the limit, found before any is changed. The clock port's net
  # counts too, driven by the SDC's driving cell.
  set misses {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst  0.0
    set sinks  {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box    [$bterm getBBox]
        set driver [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver [list $iterm $x $y]
        continue
      }
      lappend sinks [list $iterm $x $y]
      set worst [expr {max($worst, [get_property [timer_pin $iterm] slew_max])}]
    }
    if {$driver ne "" && [llength $sinks] && $worst > 0.8 * $::clock_slew_limit} {
      lappend misses [list $net {*}$driver $sinks $worst]
    }
  }

  set resized 0
  set split   0
  foreach miss $misses {
    lassign $miss net driver x y sinks worst
    set span [tcl::mathfunc::max {*}[lmap sink $sinks {distance $x $y {*}[lrange $sink 1 2]}]]
    set size -1
    if {[string match *dbITerm* $driver]} {
      set size [lsearch -exact $sizes [[[$driver getInst] getMaster] getName]]
    }

    if {$size >= 0 && $size < [llength $sizes] - 1} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
      incr resized
      continue
    }
    if {$worst <= $::clock_slew_limit} continue

    lassign [far_sinks $x $y $sinks] far far_x far_y
    set location [list [expr {($x + $far_x) / 2.0 / $dbu}] [expr {($y + $far_y) / 2.0 / $dbu}]]
    if {$::clock_slew_parasitics eq "-global_routing"} {
      # Inside the incremental global route the resizer's insert_buffer stops
      # with EST-0104 once any buffer has been sized (revision b's partition,
      # its first split at this stage), so the repeater is made in the
      # database, where the incremental route picks up its nets. The flow's
      # detailed placement legalizes it and global_connect gives it supplies.
      set name clock_repeater_grt_$::clock_slew_grt_count
      incr ::clock_slew_grt_count
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $repeater] $name]
      $inst setLocation [expr {int(($x + $far_x) / 2)}] [expr {int(($y + $far_y) / 2)}]
      $inst setPlacementStatus PLACED
      set far_net [odb::dbNet_create $block ${name}_net]
      $far_net setSigType CLOCK
      foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $far_net
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $far_net
    } else {
      # The resizer's own parasitics must be current for each insertion, or
      # it stops with EST-0104.
      estimate_parasitics $::clock_slew_parasitics
      insert_buffer -buffer_cell $repeater -net [sta::find_net [$net getName]] \
        -load_pins [lmap sink $far {timer_pin [lindex $sink 0]}] -location $location \
        -buffer_name clock_repeater -net_name clock_repeater_net
      [[lindex $far 0 0] getNet] setSigType CLOCK
    }
    utl::info FLW 170 [format "%s split, %d of %d sinks %.0f um out behind a repeater" \
      [$net getName] [llength $far] [llength $sinks] [expr {$span / double($dbu)}]]
    incr split
    incr added
  }
  utl::info FLW 168 "Clock slew round $round: $resized buffers sized up, $split nets split"
  if {!$resized && !$split} break
}
utl::info FLW 169 "Clock slew above $::clock_slew_limit ps: $added repeaters added"
