# ============================================================================
# pins.tcl
# Top-level pin placement by interface and edge
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set die_w   [expr {[$die dx] / double($dbu)}]
set die_h   [expr {[$die dy] / double($dbu)}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Stream pins
# West and east pins sit between y = 180 and 210 um, which lies inside the
# spine of both revisions, so they never move between outlines.
set stream_low  180.0
set stream_high 210.0
set m4_pitch    0.048

proc place_edge_column {names x low high layer track_pitch} {
  set count [llength $names]
  set step  [expr {floor(($high - $low) / $count / $track_pitch) * $track_pitch}]
  set y     [expr {$low + ($high - $low - $step * ($count - 1)) / 2.0}]
  set y     [expr {round($y / $track_pitch) * $track_pitch + 0.012}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size {0.5 0.024} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

set west [concat [ports_matching desc_valid] [ports_matching desc_ready] [ports_matching desc_data*]]
set east [concat [ports_matching verdict_valid] [ports_matching verdict_ready] [ports_matching verdict_data*]]
place_edge_column $west 0.0    $stream_low $stream_high M4 $m4_pitch
place_edge_column $east $die_w $stream_low $stream_high M4 $m4_pitch

# Clock and reset
# Both enter at the south end of the middle channel, where the clock trunk
# rises to the spine centre.
set centre [expr {round($die_w / 2.0 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk   -layer M5 -location [list $centre 0.0] \
  -pin_size {0.024 0.5} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 2.4}] 0.0] \
  -pin_size {0.024 0.5} -force_to_die_boundary

# Scan and test
# A port wired straight to a partition pin goes to the channel beside the
# first partition that the net search meets, on the side nearer that pin.
# Only scan_en and test_mode are wired so. The partitions' chains pass the
# AND with scan_en, so the search finds no partition pin for any chain port,
# and all 72 take the fall-back near the middle of the edge in port order.
proc partition_pin_x {port} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "acl_partition"} {
      continue
    }
    set pin   [$iterm getBBox]
    set box   [$inst getBBox]
    set x     [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set west  [expr {[$box xMin] - 5.0 * [$block getDbUnitsPerMicron]}]
    set east  [expr {[$box xMax] + 5.0 * [$block getDbUnitsPerMicron]}]
    set x     [expr {$x - $west < $east - $x ? $west : $east}]
    return [expr {$x / [$block getDbUnitsPerMicron]}]
  }
  return ""
}

set north [concat [ports_matching scan_en] [ports_matching test_mode] \
  [ports_matching scan_in*] [ports_matching scan_out*]]
set wanted {}
set middle_count 0
foreach name $north {
  set x [partition_pin_x $name]
  if {$x eq ""} {
    set x [expr {$die_w / 2.0 + 0.96 * ($middle_count - 5)}]
    incr middle_count
  }
  lappend wanted [list $name $x]
}

# Keep four tracks between neighbours
set spacing 0.192
set last    -1e9
foreach entry [lsort -real -index 1 $wanted] {
  lassign $entry name x
  set x [expr {max($x, $last + $spacing)}]
  set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $name -layer M5 -location [list $x $die_h] \
    -pin_size {0.024 0.5} -force_to_die_boundary
  set last $x
}
