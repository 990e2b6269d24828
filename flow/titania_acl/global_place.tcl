# ============================================================================
# global_place.tcl
# Top-level hook after global placement
# ============================================================================

# ----------------------------------------------------------------------------
# Registers released
# ----------------------------------------------------------------------------

# spine_place.tcl fixed them only to steer global placement. Repair must be
# able to size them and legalization to move them beside their buffers. The
# partitions stay fixed.
set block    [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 216 "Released $released registers"

# ----------------------------------------------------------------------------
# Scan chains 0 to 3
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

# ----------------------------------------------------------------------------
# test_mode buffer tree
# ----------------------------------------------------------------------------

# The flow's SDC holds test_mode by case analysis, so buffer_ports and
# repair_design leave its net alone. On top-r13 it reached a cell 400 um away
# with a 4.09 ns slew. It gets a buffer at its pin, which drives one buffer
# at the centre of each partition column's pins and one at the centre of the
# top's own loads, each through a repeater every 100 um (top-r14, with one
# net from the pin to all five, read 3.2 ns at their inputs).
proc test_mode_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  return $output
}

set test_port [$block findBTerm test_mode]
set test_net  [$test_port getNet]
set groups    [dict create]
foreach iterm [$test_net getITerms] {
  set inst [$iterm getInst]
  set box  [$iterm getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    set inst_box [$inst getBBox]
    set key column_[expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
  } else {
    set key top
  }
  dict lappend groups $key [list $iterm $x $y]
}

set box       [$test_port getBBox]
set port_x    [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y    [expr {[$box yMin] - 2 * [$block getDbUnitsPerMicron]}]
set trunk_net [test_mode_buffer test_mode_port_buffer BUFx12f_ASAP7_75t_R $test_net $port_x $port_y]
set repeat    [expr {100 * [$block getDbUnitsPerMicron]}]
set index 0
dict for {key loads} $groups {
  set group_x 0
  set group_y 0
  foreach load $loads {
    lassign $load - x y
    incr group_x $x
    incr group_y $y
  }
  set count   [llength $loads]
  set group_x [expr {$group_x / $count}]
  set group_y [expr {$group_y / $count}]
  # Down the pin's channel to the group's height, then along the spine
  set rise    [expr {abs($group_y - $port_y)}]
  set length  [expr {$rise + abs($group_x - $port_x)}]
  set steps   [expr {int(ceil($length / double($repeat)))}]
  set group_net $trunk_net
  for {set step 1} {$step < $steps} {incr step} {
    set along [expr {$length * $step / double($steps)}]
    if {$along <= $rise} {
      set x $port_x
      set y [expr {$port_y + ($group_y > $port_y ? $along : -$along)}]
    } else {
      set x [expr {$port_x + ($group_x > $port_x ? 1 : -1) * ($along - $rise)}]
      set y $group_y
    }
    set group_net [test_mode_buffer test_mode_repeater_${index}_$step BUFx4_ASAP7_75t_R $group_net $x $y]
  }
  set group_net [test_mode_buffer test_mode_buffer_$index BUFx4_ASAP7_75t_R $group_net \
    $group_x $group_y]
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $group_net
  }
  incr index
}
utl::info FLW 218 "test_mode buffered to $index groups of loads"
