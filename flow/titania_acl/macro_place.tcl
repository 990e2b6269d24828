# ============================================================================
# macro_place.tcl
# Partition rows placed from the outline
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set channel 10.0
set spine   40.0

# The partitions' pins sit on their own M5 tracks, so each partition's x must
# be a whole number of the top's M5 pitches, or the router finds no access
# point on the 24 nm clock pin (DRT-0073). The step from one column to the
# next is rounded down to the pitch, which makes every channel 9.984 um in
# the 817.92 um outline.
set m5_pitch [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] 2]
proc pitch_floor {value pitch dbu} {
  return [expr {floor($value * $dbu / $pitch) * $pitch / double($dbu)}]
}

# Partition instances by master
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acl_partition"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 8} {
  error "expected 8 acl_partition instances, found [llength $partitions]"
}

# Rows and columns
# Partitions 0 to 3 form the south row with the pin edge north, 4 to 7 the
# north row mirrored about x so that its pin edge faces the spine. The north
# row sits one spine height above the south row, and the north channel takes
# what is left (10 um in both revisions).
foreach inst $partitions {
  set index   [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
  set master  [$inst getMaster]
  set width   [expr {[$master getWidth] / double($dbu)}]
  set height  [expr {[$master getHeight] / double($dbu)}]
  set column  [expr {$index % 4}]
  set x       [expr {[pitch_floor $channel $m5_pitch $dbu] + \
                     $column * [pitch_floor [expr {$width + $channel}] $m5_pitch $dbu]}]
  if {$index < 4} {
    set y           $channel
    set orientation R0
  } else {
    set y           [expr {$channel + $height + $spine}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
