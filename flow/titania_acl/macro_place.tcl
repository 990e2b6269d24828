# ============================================================================
# macro_place.tcl
# Partition rows placed from the outline
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set channel 10.0
set spine   40.0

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
  set x       [expr {$channel + $column * ($width + $channel)}]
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
