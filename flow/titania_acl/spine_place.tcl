# ============================================================================
# spine_place.tcl
# Spine registers fixed by the data flow for global placement
# ============================================================================

# The global placer cannot place the spine's registers by the plan. A net to
# the eight partitions spans the same box wherever its register lies inside
# it, so the forward and return registers drift toward their one other
# connection, and the units at the ends follow them to the middle. The
# registers are therefore placed here, stage by stage from west to east,
# and fixed for global placement only. global_place.tcl releases them for
# repair and legalization. Logic, clock gates, the retirement buffer's write
# stage and the return arbiter are placed freely between them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Register anchors by instance name, in order of precedence:
#   pins            the top-level pins that the register connects to
#   west, east      that end of the spine
#   spread LOW HIGH the retirement entries, each at its own x in order of
#                   its index between those shares of the core's width
#   hop END SHARE   on a partition pin, the point at SHARE of the whole hop
#                   from END of the spine to the farthest copy of that pin
#   lanes END SHARE STEP
#                   as hop, moved by STEP um for each lane index from the
#                   middle lane, so that the eight lanes lie side by side
# The forward registers sit at the middle of their hop, since both sides
# are bare wires. The returns to the dispatcher and update engine sit at 40%
# of theirs from the west end, because the credit, completion and sweep
# checks there read them through logic, while the partition side is a bare
# wire from the partition's output register. The result lanes face the
# return arbiter in the east. On top-r13, with every lane at one x, the 32
# result entries, their clock gates and gated trees took one 13 um square
# at x 456 um (97% of it covered after global route), and all 217 router
# violations left after the sixth pass lay in it; the lanes are therefore
# set 6 um apart. A register that connects to no pin takes the
# mean target of its unit.
set anchor_rules {
  u_descriptor_input/*                        pins
  u_dispatcher/*                              west
  u_update_engine/*                           west
  u_spine_forward/*                           {hop west 0.5}
  u_spine_return/g_lane*u_result_buffer*      {lanes east 0.5 6.0}
  u_spine_return/*                            {hop west 0.4}
  u_retirement_buffer/g_entry*                {spread 0.68 1.0}
  u_retirement_buffer/done*                   {spread 0.68 1.0}
  u_retirement_buffer/head*                   east
  u_verdict_output/*                          pins
}

# ----------------------------------------------------------------------------
# Spine and partition pins
# ----------------------------------------------------------------------------

set partitions {}
set spine_low  [[$block getDieArea] yMin]
set spine_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acl_partition"} {
    continue
  }
  lappend partitions $inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
set spine_centre [expr {($spine_low + $spine_high) / 2}]

# x span of each partition pin over all partitions
set pin_span [dict create]
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set box  [$iterm getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[dict exists $pin_span $name]} {
      lassign [dict get $pin_span $name] low high
      dict set pin_span $name [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
      dict set pin_span $name [list $x $x]
    }
  }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Anchors on a net, looking through buffers and inverters that synthesis put
# on the way: partition pins by name, top-level pins by position
proc spine_anchors {net depth} {
  set anchors {}
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return $anchors
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend anchors [list port [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "acl_partition"} {
      lappend anchors [list partition [[$iterm getMTerm] getName]]
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach other [$inst getITerms] {
        if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne $net} {
          lappend anchors {*}[spine_anchors [$other getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $anchors]
}

set west_end [[$block getCoreArea] xMin]
set east_end [[$block getCoreArea] xMax]
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set rule ""
  foreach {pattern kind} $anchor_rules {
    if {[string match $pattern $name]} {
      set rule $kind
      break
    }
  }
  if {$rule eq ""} {
    continue
  }
  set unit [lindex [split $name /] 0]

  set ends [dict create west $west_end east $east_end]
  if {$rule in {west east}} {
    dict lappend registers $unit [list $inst [dict get $ends $rule] 1]
    continue
  }
  # The 64 entries took the east 90 um at four times their width on top-r11,
  # and their hold buffers and gated trees overflowed global route there.
  # Spread by index, an entry's registers stay together between the write
  # stage in the middle and the head's reader at the east pins.
  if {[lindex $rule 0] eq "spread"} {
    lassign $rule -> low high
    if {![regexp {(?:g_entry\[|done\[)([0-9]+)\]} $name -> entry]} {
      utl::error FLW 216 "No entry index in $name"
    }
    set span  [expr {$east_end - $west_end}]
    set share [expr {$low + ($high - $low) * ($entry + 0.5) / 64.0}]
    dict lappend registers $unit [list $inst [expr {$west_end + $share * $span}] 1]
    continue
  }

  # The D side is also searched through the one gate that a synchronous
  # reset puts in front of the register.
  set nets {}
  foreach pin {D QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    foreach driver [[$data getNet] getITerms] {
      set master [[$driver getInst] getMaster]
      if {![$driver isOutputSignal] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  set anchors {}
  foreach net $nets {
    lappend anchors {*}[spine_anchors $net 2]
  }
  set xs {}
  foreach anchor [lsort -unique $anchors] {
    lassign $anchor kind value
    if {$kind eq "port" && $rule eq "pins"} {
      lappend xs $value
    } elseif {$kind eq "partition" && [lindex $rule 0] in {hop lanes}} {
      lassign $rule -> side share step
      set end [dict get $ends $side]
      lassign [dict get $pin_span $value] low high
      set far [expr {abs($end - $low) > abs($end - $high) ? $low : $high}]
      set x [expr {$end + $share * ($far - $end)}]
      if {[lindex $rule 0] eq "lanes"} {
        if {![regexp {g_lane\[([0-9]+)\]} $name -> lane]} {
          utl::error FLW 217 "No lane index in $name"
        }
        set x [expr {$x + ($lane - 3.5) * $step * $dbu}]
      }
      lappend xs $x
    }
  }
  set target [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : ""}]
  dict lappend registers $unit [list $inst $target 0]
}

# A register with no anchor of its own (control, allocation, the
# acknowledgment lane) goes to the mean target of its unit. Registers on
# pins take their sites first, so that the end units gather behind them.
set placed_list {}
dict for {unit entries} $registers {
  set anchored [lsearch -all -inline -not -index 1 $entries {}]
  if {[llength $anchored] == 0} {
    utl::error FLW 211 "No register of $unit has an anchor"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $anchored {lindex $entry 1}]] / [llength $anchored]}]
  foreach entry $entries {
    lassign $entry inst target order
    if {$target eq ""} {
      set target $mean
    }
    lappend placed_list [list $inst [expr {round($target)}] $order]
  }
  utl::info FLW 212 [format "%s: %d registers, %d anchored, mean x %.1f um" \
    $unit [llength $entries] [llength $anchored] [expr {$mean / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Legal sites
# ----------------------------------------------------------------------------

# Spine rows with the cells already placed in them (taps)
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set cell [$inst getBBox]
    lappend fixed_cells [list [$cell yMin] [$cell xMin] [$cell xMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
    continue
  }
  set used {}
  foreach cell $fixed_cells {
    lassign $cell y low high
    if {$y == [$box yMin]} {
      lappend used [list $low $high]
    }
  }
  lappend rows [list $row [$box yMin] [$box xMin] [$box xMax] [lsort -integer -index 0 $used]]
}
if {[llength $rows] == 0} {
  utl::error FLW 213 "No rows found in the spine"
}
set site_width [[[lindex $rows 0 0] getSite] getWidth]

# Each register takes twice its width, so that the registers leave room for
# the buffers that repair puts beside them. A register of an end unit takes
# eight times its width, because the unit's read multiplexers and decoders
# and the hold buffers of its scan links lie among its registers. At twice,
# the retirement buffer filled the east end so densely that global routing
# overflowed onto the partitions beside it. At four (top-r12), the west
# end's first 40 um held 1,225 registers and 2,385 hold buffers at 68%
# utilization, and the first pass of detailed routing left 18,189
# violations after 37 minutes.
set placed_list [lsort -integer -index 2 [lsort -integer -index 1 $placed_list]]
set moved 0
foreach entry $placed_list {
  lassign $entry inst target order
  set width   [[$inst getMaster] getWidth]
  set reserve [expr {($order ? 8 : 2) * $width}]
  set best    {}
  set best_cost 1e18
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row y row_low row_high used
    set dy [expr {abs($y - $spine_centre)}]
    if {$dy >= $best_cost} {
      continue
    }
    set start $row_low
    foreach gap [concat $used [list [list $row_high $row_high]]] {
      lassign $gap gap_end next_start
      set low  $start
      set high [expr {$gap_end - $reserve}]
      if {$high >= $low} {
        set x [expr {min(max($target - $reserve / 2, $low), $high)}]
        set x [expr {$row_low + (($x - $row_low) / $site_width) * $site_width}]
        if {$x < $low} {
          set x [expr {$x + $site_width}]
        }
        set cost [expr {abs($x + $reserve / 2 - $target) + $dy}]
        if {$x <= $high && $cost < $best_cost} {
          set best_cost $cost
          set best      [list $index $x]
        }
      }
      set start [expr {max($start, $next_start)}]
    }
  }
  if {$best eq ""} {
    utl::error FLW 214 "No room in the spine for [$inst getName]"
  }

  lassign $best index x
  set row_entry [lindex $rows $index]
  lassign $row_entry row y
  set offset [expr {(($reserve - $width) / 2 / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x + $offset}] $y
  $inst setPlacementStatus FIRM
  lset rows $index 4 [lsort -integer -index 0 [concat [lindex $row_entry 4] [list [list $x [expr {$x + $reserve}]]]]]
  incr moved
}
utl::info FLW 215 "Fixed $moved registers for global placement"
