# ============================================================================
# clock_trunk.tcl
# Clock trunk to the partitions and the register root
# ============================================================================

# Sourced by pre_cts.tcl. The tree builder balanced the partitions against
# the top's registers through a long delay chain and reached the partitions'
# pins 550 to 690 ps after the port. The partitions' pins are fed instead by
# an H-shaped trunk of fixed buffers: up the middle channel from the south
# pin to the spine centre, then half way to each side, then to a tap at each
# column, which feeds the column's two partitions. The top's registers hang
# on a root buffer at the spine centre, below which the tree builder builds
# their tree. post_cts.tcl then evens the two sides out.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The flow sources this file inside a procedure, so the procedures below find
# the database themselves.
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Buffer at x, y um, driven from net input, on a new net that it returns
proc trunk_buffer {name input x y} {
  set block  [ord::get_db_block]
  set driver [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set inst   [odb::dbInst_create $block $driver $name]
  $inst setLocation [expr {[um $x] - [$driver getWidth] / 2}] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# ----------------------------------------------------------------------------
# Partitions and the spine
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set columns [dict create]
set spine_low  0
set spine_high [[$block getDieArea] yMax]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend partition_pins $iterm
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  dict lappend columns [format %.1f $x] $iterm
  if {[$inst getOrient] eq "R0"} {
    set spine_low [expr {max($spine_low, [$box yMax] / double($dbu))}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin] / double($dbu))}]
  }
}
if {[llength $partition_pins] != 8 || [dict size $columns] != 4} {
  utl::error FLW 180 "Expected eight partitions in four columns on the clock net"
}
set spine_y [expr {($spine_low + $spine_high) / 2.0}]
set column_xs [lsort -real [dict keys $columns]]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set rows_low [expr {[[$block getCoreArea] yMin] / double($dbu)}]

set feed   [trunk_buffer clock_trunk_port $clock_net $port_x [expr {$rows_low + 1.0}]]
set feed   [trunk_buffer clock_trunk_channel $feed $port_x [expr {($rows_low + $spine_y) / 2.0}]]
set centre [trunk_buffer clock_trunk_centre $feed $port_x $spine_y]

set west_x [expr {([lindex $column_xs 0] + [lindex $column_xs 1]) / 2.0}]
set east_x [expr {([lindex $column_xs 2] + [lindex $column_xs 3]) / 2.0}]
set halves [list \
  [trunk_buffer clock_trunk_west $centre $west_x $spine_y] [lrange $column_xs 0 1] \
  [trunk_buffer clock_trunk_east $centre $east_x $spine_y] [lrange $column_xs 2 3]]

set column 0
foreach {half xs} $halves {
  foreach x $xs {
    set tap [trunk_buffer clock_trunk_tap_$column $half $x $spine_y]
    foreach iterm [dict get $columns $x] {
      $iterm disconnect
      $iterm connect $tap
    }
    incr column
  }
}

# ----------------------------------------------------------------------------
# Register root
# ----------------------------------------------------------------------------

# Every other sink of the clock port moves below the root, which the tree
# builder treats as the source of the registers' tree.
set register_net [trunk_buffer clock_register_root $centre [expr {$port_x + 4.0}] $spine_y]
set moved 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne [$block findInst clock_trunk_port]} {
    $iterm disconnect
    $iterm connect $register_net
    incr moved
  }
}

# The tree is built on the registers' root net and below each clock gate,
# and the trunk is left as it is.
set ::clock_tree_nets [list [$register_net getName]]
foreach inst [$block getInsts] {
  if {[string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend ::clock_tree_nets [$gated getName]
    }
  }
}
utl::info FLW 181 "Clock trunk to [llength $partition_pins] partitions, $moved sinks below the register root, [llength $::clock_tree_nets] nets for the tree"
