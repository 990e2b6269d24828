# ============================================================================
# clock.tcl
# Clock nets cleared of the wires that the reset-gate ECO brought beside them
# ============================================================================

# The reset-gate ECO (eco.tcl) legalizes its new cells with the M1 and M2
# metal of routed nets within 20 um blocked, and releases a routed net
# whose metal a new cell lands on anyway (flow/titania_acl/eco_route.tcl).
# A repeater that finds no free site within that reach lands just outside
# it, on routed metal; the nets under it are released and routed again,
# and the new route can run beside a clock net or cross it where the old
# one did not. The extra capacitance slows the clock net's pins.
#
# This stage starts from the route repair's finished database
# (ECO_CLOCK_START_DB) and reads the top's routed database from before the
# ECO (ECO_CLOCK_BASE_DB) beside it:
#  1. A released net is one that both databases hold with the same pins and
#     different wires. One crowds a clock net where more of its metal lies
#     beside clock metal than before: within 0.2 um on the same layer, or
#     over or under it on the next layer.
#  2. The cells of the ECO (listed in ECO_CLOCK_ADDED) that stand on a
#     crowding net's old M1 or M2 metal are its cause. Every released net
#     whose old metal lies under such a cell gets its old wires back, as
#     they were before the ECO.
#  3. Each such cell moves to the best site within 30 um in x and 15 um in
#     y of the centre of the other pins on its nets: no cell within one
#     site, no clock metal on M1 to M4 within 1 um, and no M1 or M2 metal
#     within 0.1 um except that of nets with no metal within 1 um of clock
#     metal, which give way and are routed again. Each such net counts as
#     20 um of distance. (Within 40 um of revision a's repeater no site was
#     free of all M1 and M2 metal.) The cell's nets lose their wires and get
#     new guides from an incremental global route, as in the ECO.
#  4. A signal net whose wires differ from the base database's and come
#     within 0.05 um of the restored metal on the same layer loses its
#     wires too. A clock net there stops the stage.
#  5. Those nets are routed with every other net held as fixed metal
#     (eco_reroute.tcl), and the clock nets' wires beside them are held
#     0.035 um wider on M2 to M7 (eco_drt.tcl), so that the new wires keep
#     a track further off. The router's checker reads the result; a marker
#     between two nets on a net routed here routes that net again with its
#     held partner widened at the place, up to ECO_CLOCK_ATTEMPTS times.
#  6. The result is finished as the repair's is (eco_finish.tcl), timed in
#     each mode and corner (eco_timing.tcl), and written as this variant's
#     6_1_fill.odb, from which the flow's final report and GDS write
#     6_final.
# Where no cell of the ECO stands on a crowding net's old metal, the stage
# writes the repair's database unchanged. The own final check (scripts/final_checks.tcl) judges
# the clock pins' slew on the result.

source $::env(SCRIPTS_DIR)/util.tcl

set here     $::env(PROJECT_ROOT)/flow/titania_acl
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set objects  $::env(OBJECTS_DIR)
set openroad $::env(OPENROAD_EXE)
set started  [clock seconds]
set attempts [expr {[info exists ::env(ECO_CLOCK_ATTEMPTS)] ? $::env(ECO_CLOCK_ATTEMPTS) : 3}]

foreach name {ECO_CLOCK_START_DB ECO_CLOCK_BASE_DB ECO_CLOCK_ADDED} {
  if {![file exists $::env($name)]} {
    utl::error FLW 290 "ECO clock: $::env($name) ($name) is missing; run make eco-repair"
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_CLOCK_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
source $here/eco_drt.tcl
source $::env(PROJECT_ROOT)/eco/reset_ports/checker.tcl

set base_db    [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_CLOCK_BASE_DB)
set base_block [[$base_db getChip] getBlock]

set report_lines {}
proc note {line} {
  lappend ::report_lines $line
  utl::info FLW 291 "ECO clock: $line"
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set routing_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# A net's wire as {layer x0 y0 x1 y1} boxes; a via gives a box on each of
# its two layers
proc net_boxes {net} {
  set boxes {}
  if {[$net getWire] eq "NULL"} {
    return $boxes
  }
  wire_shapes $net {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend boxes [list [$via_layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    } else {
      lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# Boxes bucketed by layer and 10 um tile
set tile [expr {10 * $dbu}]
proc tile_add {tiles_var box {payload ""}} {
  upvar $tiles_var tiles
  lassign $box layer x0 y0 x1 y1
  for {set x [expr {$x0 / $::tile}]} {$x <= $x1 / $::tile} {incr x} {
    for {set y [expr {$y0 / $::tile}]} {$y <= $y1 / $::tile} {incr y} {
      dict lappend tiles $layer,$x,$y [list $box $payload]
    }
  }
}

# The entries of tiles on layer within reach of box
proc tile_near {tiles layer x0 y0 x1 y1 reach} {
  set found {}
  set seen  [dict create]
  for {set x [expr {($x0 - $reach) / $::tile}]} {$x <= ($x1 + $reach) / $::tile} {incr x} {
    for {set y [expr {($y0 - $reach) / $::tile}]} {$y <= ($y1 + $reach) / $::tile} {incr y} {
      if {![dict exists $tiles $layer,$x,$y]} {
        continue
      }
      foreach entry [dict get $tiles $layer,$x,$y] {
        lassign [lindex $entry 0] - a b c d
        if {$x0 - $reach <= $c && $x1 + $reach >= $a && $y0 - $reach <= $d && $y1 + $reach >= $b
            && ![dict exists $seen $entry]} {
          dict set seen $entry 1
          lappend found $entry
        }
      }
    }
  }
  return $found
}

proc layer_index {name} {
  return [lsearch -exact $::routing_layers $name]
}

# Pairs of a net's boxes and clock boxes that lie beside each other: on the
# same layer within 0.2 um, or overlapping on the next layer up or down
proc beside_clock {boxes} {
  set count 0
  set reach [expr {$::dbu / 5}]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set index [layer_index $layer]
    if {$index < 0} {
      continue
    }
    incr count [llength [tile_near $::clock_tiles $layer $x0 $y0 $x1 $y1 $reach]]
    foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
      if {$other >= 0 && $other < [llength $::routing_layers]} {
        incr count [llength [tile_near $::clock_tiles [lindex $::routing_layers $other] $x0 $y0 $x1 $y1 0]]
      }
    }
  }
  return $count
}

# A net's pins as a sorted list of names
proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# ----------------------------------------------------------------------------
# Released nets and the clock nets that they crowd
# ----------------------------------------------------------------------------

set clock_tiles [dict create]
set clock_nets  [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  dict set clock_nets [$net getName] $net
  foreach box [net_boxes $net] {
    tile_add clock_tiles $box [$net getName]
  }
}

# Whether a net's wire is the one that the base database holds: first by
# length and count, then box by box
proc same_as_base {net} {
  set base_net [$::base_block findNet [$net getName]]
  if {$base_net eq "NULL" || ([$net getWire] eq "NULL") != ([$base_net getWire] eq "NULL")} {
    return 0
  }
  if {[$net getWire] eq "NULL"} {
    return 1
  }
  set wire      [$net getWire]
  set base_wire [$base_net getWire]
  if {[$wire length] != [$base_wire length] || [$wire count] != [$base_wire count]} {
    return 0
  }
  return [expr {[lsort [net_boxes $net]] eq [lsort [net_boxes $base_net]]}]
}

set released [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set base_net [$base_block findNet [$net getName]]
  if {$base_net eq "NULL" || [$base_net getWire] eq "NULL" || [same_as_base $net]} {
    continue
  }
  if {[pin_names $net] ne [pin_names $base_net]} {
    continue
  }
  set now    [net_boxes $net]
  set before [net_boxes $base_net]
  dict set released [$net getName] [list $net $base_net $before [beside_clock $now] [beside_clock $before]]
}
set crowding {}
dict for {name entry} $released {
  lassign $entry - - - now before
  note [format "released net %s: %d boxes beside clock metal, %d before the ECO" $name $now $before]
  if {$now > $before} {
    lappend crowding $name
  }
}
note "[dict size $released] released nets, [llength $crowding] crowding a clock net: [join $crowding {, }]"

# ----------------------------------------------------------------------------
# Causes: cells of the ECO on a crowding net's old metal
# ----------------------------------------------------------------------------

set handle [open $::env(ECO_CLOCK_ADDED)]
set added [lmap {- name} [regexp -all -inline -line {^added (\S+) \S+ at } [read $handle]] { set name }]
close $handle
if {[llength $added] == 0} {
  utl::error FLW 292 "ECO clock: $::env(ECO_CLOCK_ADDED) lists no added cell"
}
set added_cells {}
foreach name $added {
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 293 "ECO clock: no cell $name, which the ECO's report lists"
  }
  lappend added_cells $inst
}

set margin [expr {$dbu / 10}]
proc on_cell {inst boxes} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $::margin}]
  set y0 [expr {[$box yMin] - $::margin}]
  set x1 [expr {[$box xMax] + $::margin}]
  set y1 [expr {[$box yMax] + $::margin}]
  foreach entry $boxes {
    lassign $entry layer a b c d
    if {$layer in {M1 M2} && $a <= $x1 && $c >= $x0 && $b <= $y1 && $d >= $y0} {
      return 1
    }
  }
  return 0
}

set causes {}
foreach name $crowding {
  set before [lindex [dict get $released $name] 2]
  set found 0
  foreach inst $added_cells {
    if {[on_cell $inst $before]} {
      set found 1
      if {$inst ni $causes} {
        lappend causes $inst
      }
    }
  }
  if {!$found} {
    utl::warn FLW 294 "ECO clock: $name crowds a clock net, and no cell of the ECO stands on its old metal; it is left as routed"
    note "left: $name, on no cell of the ECO"
  }
}

if {[llength $causes] == 0} {
  note "no cell of the ECO to move; the repair's database stands"
  file copy -force $::env(ECO_CLOCK_START_DB) $results/6_1_fill.odb
  set spef [file rootname $::env(ECO_CLOCK_START_DB)].spef
  file copy -force $spef $objects/6_eco_clock.spef
  set report [open $reports/6_eco_clock.rpt w]
  puts $report [join $report_lines "\n"]
  puts $report "seconds [expr {[clock seconds] - $started}]"
  close $report
  exit
}

# Every released net whose old metal lies under a cause gets its old wires
set restore [dict create]
dict for {name entry} $released {
  lassign $entry net base_net before
  foreach inst $causes {
    if {[on_cell $inst $before]} {
      dict set restore $name $entry
    }
  }
}
note "causes: [join [lmap inst $causes { $inst getName }] {, }]; restored: [join [dict keys $restore] {, }]"

# ----------------------------------------------------------------------------
# Restore, move and release
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

dict for {name entry} $restore {
  lassign $entry net base_net before
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  $wire append [$base_net getWire]
  if {[lsort [net_boxes $net]] ne [lsort $before]} {
    utl::error FLW 295 "ECO clock: $name's wires differ from the base database's after the copy"
  }
}

# The nets that route: those of the moved cells
set route [dict create]
foreach inst $causes {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      if {[$net getSigType] eq "CLOCK"} {
        utl::error FLW 296 "ECO clock: [$inst getName] is on clock net [$net getName]"
      }
      dict set route [$net getName] $net
    }
  }
}
dict for {name net} $route {
  clear_wire $net
}

# Metal of every other routed net on M1 and M2 within 50 um of the causes,
# for the site search
set window_x0 1e12
set window_y0 1e12
set window_x1 -1e12
set window_y1 -1e12
foreach inst $causes {
  set box [$inst getBBox]
  set window_x0 [expr {min($window_x0, [$box xMin] - 50 * $dbu)}]
  set window_y0 [expr {min($window_y0, [$box yMin] - 50 * $dbu)}]
  set window_x1 [expr {max($window_x1, [$box xMax] + 50 * $dbu)}]
  set window_y1 [expr {max($window_y1, [$box yMax] + 50 * $dbu)}]
}
set metal_tiles [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}
      || [dict exists $route [$net getName]]} {
    continue
  }
  foreach box [net_boxes $net] {
    lassign $box layer x0 y0 x1 y1
    if {$layer in {M1 M2} && $x1 >= $window_x0 && $x0 <= $window_x1 && $y1 >= $window_y0 && $y0 <= $window_y1} {
      tile_add metal_tiles $box [$net getName]
    }
  }
}
set cell_tiles [dict create]
foreach inst [$block getInsts] {
  if {$inst in $causes || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  tile_add cell_tiles [list cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
set row_base 1e12
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  lappend rows [list $row_y $row_x [$site getWidth] [$row getSiteCount] [$row getOrient] [$site getHeight]]
  set row_base [expr {min($row_base, $row_y)}]
}
set row_base [expr {int($row_base)}]

# A net may give way to a moved cell only if none of its metal in the
# window lies within 1 um of clock metal on the same layer, so that its new
# route starts clear of the clock nets; restored nets never give way
set yielding [dict create]
set near_clock [dict create]
dict for {key entries} $metal_tiles {
  foreach entry $entries {
    lassign $entry box name
    lassign $box layer x0 y0 x1 y1
    if {[dict exists $near_clock $name]} {
      continue
    }
    if {[dict exists $restore $name] || [llength [tile_near $clock_tiles $layer $x0 $y0 $x1 $y1 $dbu]] > 0} {
      dict set near_clock $name 1
    }
  }
}
dict for {key entries} $metal_tiles {
  foreach entry $entries {
    set name [lindex $entry 1]
    if {![dict exists $near_clock $name]} {
      dict set yielding $name 1
    }
  }
}

# Spans that a box takes from each row that it reaches, into the arrays
# hard(row y) and soft(row y), the latter with the net that would give way
proc block_rows {kind x0 y0 x1 y1 {name ""}} {
  set step [lindex $::rows 0 5]
  for {set row_y [expr {$::row_base + (($y0 - $::row_base) / $step) * $step}]} {$row_y < $y1} {incr row_y $step} {
    if {[info exists ::row_at($row_y)] && $y0 < $row_y + [lindex $::row_at($row_y) 0]} {
      lappend ::${kind}($row_y) [list $x0 $x1 $name]
    }
  }
}

# The best site within 30 um in x and 15 um in y of x y, as {x y orient
# distance nets}: no cell within one site of it, no clock metal on M1 to
# M4 within 1 um, no M1 or M2 metal within 0.1 um but that of nets that may
# give way, which are released. Fewer such nets come first, then the
# distance, each net counting as 20 um.
proc free_site {inst x y} {
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set reach_x [expr {30 * $::dbu}]
  set reach_y [expr {15 * $::dbu}]
  array unset ::row_at
  array unset ::hard
  array unset ::soft
  foreach row $::rows {
    lassign $row row_y row_x site_width count orient site_height
    if {$site_height == $height && abs($row_y - $y) <= $reach_y} {
      set ::row_at($row_y) [list $site_height $row_x $site_width $count $orient]
    }
  }
  set x0 [expr {$x - $reach_x - 2 * $::dbu}]
  set x1 [expr {$x + $reach_x + $width + 2 * $::dbu}]
  set y0 [expr {$y - $reach_y - 2 * $::dbu}]
  set y1 [expr {$y + $reach_y + $height + 2 * $::dbu}]
  set pad [lindex $::rows 0 2]
  foreach entry [tile_near $::cell_tiles cell $x0 $y0 $x1 $y1 0] {
    lassign [lindex $entry 0] - a b c d
    block_rows hard [expr {$a - $pad}] [expr {$b + 1}] [expr {$c + $pad}] [expr {$d - 1}]
  }
  foreach layer {M1 M2 M3 M4} {
    foreach entry [tile_near $::clock_tiles $layer $x0 $y0 $x1 $y1 0] {
      lassign [lindex $entry 0] - a b c d
      block_rows hard [expr {$a - $::dbu}] [expr {$b - $::dbu}] [expr {$c + $::dbu}] [expr {$d + $::dbu}]
    }
  }
  foreach layer {M1 M2} {
    foreach entry [tile_near $::metal_tiles $layer $x0 $y0 $x1 $y1 0] {
      lassign $entry box name
      lassign $box - a b c d
      set kind [expr {[dict exists $::yielding $name] ? "soft" : "hard"}]
      block_rows $kind [expr {$a - $::margin}] [expr {$b - $::margin}] [expr {$c + $::margin}] \
        [expr {$d + $::margin}] $name
    }
  }
  set best {}
  set best_score 1e30
  foreach row_y [array names ::row_at] {
    lassign $::row_at($row_y) site_height row_x site_width count orient
    set hard_spans {}
    if {[info exists ::hard($row_y)]} {
      set hard_spans $::hard($row_y)
    }
    set soft_spans {}
    if {[info exists ::soft($row_y)]} {
      set soft_spans $::soft($row_y)
    }
    set first [expr {$row_x + max(0, ($x - $reach_x - $row_x) / $site_width) * $site_width}]
    set last  [expr {min($row_x + ($count - 1) * $site_width - $width, $x + $reach_x)}]
    # Every fourth site
    for {set site_x $first} {$site_x <= $last} {incr site_x [expr {4 * $site_width}]} {
      set right [expr {$site_x + $width}]
      set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
      if {$distance >= $best_score} {
        continue
      }
      set blocked 0
      foreach span $hard_spans {
        if {[lindex $span 0] < $right && [lindex $span 1] > $site_x} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      set nets {}
      foreach span $soft_spans {
        lassign $span a b name
        if {$a < $right && $b > $site_x && $name ni $nets} {
          lappend nets $name
        }
      }
      set score [expr {$distance + [llength $nets] * 20 * $::dbu}]
      if {$score < $best_score} {
        set best_score $score
        set best [list $site_x $row_y $orient [expr {$distance / double($::dbu)}] $nets]
      }
    }
  }
  return $best
}

foreach inst $causes {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set site [free_site $inst $x $y]
  if {[llength $site] == 0} {
    utl::error FLW 297 "ECO clock: no site within 30 um of [format {%.3f %.3f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] for [$inst getName]"
  }
  lassign $site site_x site_y orient distance nets
  foreach name $nets {
    set net [$block findNet $name]
    dict set route $name $net
    clear_wire $net
  }
  lassign [$inst getLocation] old_x old_y
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  tile_add cell_tiles [list cell [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  note [format "moved %s from %.3f %.3f to %.3f %.3f %s, %.2f um from the centre of its nets' other pins, on the metal of %d nets that give way: %s" \
    [$inst getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
    [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}] $orient $distance \
    [llength $nets] [join $nets {, }]]
}

# A net whose wires differ from the base database's and come within
# 0.05 um of the restored metal on the same layer routes too; a clock net
# there stops the stage. Nets with their old wires stood beside the
# restored metal before the ECO.
set restored_tiles [dict create]
dict for {name entry} $restore {
  foreach box [lindex $entry 2] {
    tile_add restored_tiles $box $name
  }
}
set clash_reach [expr {$dbu / 20}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}
      || [dict exists $restore [$net getName]] || [dict exists $route [$net getName]]
      || [same_as_base $net]} {
    continue
  }
  set clash 0
  foreach box [net_boxes $net] {
    lassign $box layer x0 y0 x1 y1
    if {[llength [tile_near $restored_tiles $layer $x0 $y0 $x1 $y1 $clash_reach]] > 0} {
      set clash 1
      break
    }
  }
  if {$clash} {
    if {[$net getSigType] eq "CLOCK"} {
      utl::error FLW 298 "ECO clock: clock net [$net getName] lies beside restored metal"
    }
    note "routed again beside restored metal: [$net getName]"
    dict set route [$net getName] $net
    clear_wire $net
  }
}

check_placement -verbose
# Connecting the moved cells' pins again marks their nets for the
# incremental global route
foreach inst $causes {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
global_route -end_incremental
set guided 0
dict for {name net} $route {
  if {[llength [$net getGuides]] == 0} {
    guides_from_wire $net
    incr guided
  }
}
note "[dict size $route] nets to route: [join [dict keys $route] {, }]; $guided without global-route guides given guides from their pins"
set current $objects/6_eco_clock_0.odb
write_db $current

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Clock wires on M2 to M7 within 5 um of the routed nets' guides are held
# wider, as places of eco_reroute.tcl
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
dict for {name net} $route {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set reach  [expr {5 * $dbu}]
set places {}
set widened [dict create]
foreach layer {M2 M3 M4 M5 M6 M7} {
  foreach entry [tile_near $clock_tiles $layer $x0 $y0 $x1 $y1 $reach] {
    dict set widened [lindex $entry 1] $layer 1
  }
}
dict for {name layers} $widened {
  foreach layer [dict keys $layers] {
    lappend places [list $name $layer \
      [format %.3f [expr {($x0 - $reach) / double($dbu)}]] [format %.3f [expr {($y0 - $reach) / double($dbu)}]] \
      [format %.3f [expr {($x1 + $reach) / double($dbu)}]] [format %.3f [expr {($y1 + $reach) / double($dbu)}]]]
  }
}
note "[dict size $widened] clock nets held wider beside the route"

set routed [dict create]
dict for {name net} $route {
  dict set routed $name 1
}
set log {}
set passes {}
set to_route [dict keys $route]
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set route_db $objects/6_eco_clock_$attempt.odb
  set env(ECO_REROUTE_IN)     $current
  set env(ECO_REROUTE_OUT)    $route_db
  set env(ECO_REROUTE_NETS)   $objects/6_eco_clock_${attempt}_nets.txt
  set env(ECO_REROUTE_PLACES) $objects/6_eco_clock_${attempt}_places.txt
  set env(ECO_REROUTE_SEED)   [expr {80 + $attempt}]
  set env(ECO_REROUTE_DRC)    $reports/6_eco_clock_drc_$attempt.rpt
  set env(ECO_REROUTE_LOG)    $reports/6_eco_clock_route_$attempt.log
  write_names $env(ECO_REROUTE_NETS) $to_route
  write_names $env(ECO_REROUTE_PLACES) $places
  if {[catch {exec $openroad -exit -no_init -threads $::env(NUM_CORES) $here/eco_reroute.tcl \
                >& $reports/6_eco_clock_reroute_$attempt.log} message]} {
    utl::error FLW 299 "ECO clock: route attempt $attempt stopped (6_eco_clock_reroute_$attempt.log): $message"
  }
  file delete -force $current
  set current $route_db

  set handle [open $env(ECO_REROUTE_LOG)]
  lappend passes {*}[lmap {- count} [regexp -all -inline {Number of violations = (\d+)} [read $handle]] { set count }]
  close $handle
  set router_markers {}
  if {[file exists $env(ECO_REROUTE_DRC)]} {
    set router_markers [read_markers $env(ECO_REROUTE_DRC)]
  }
  set check_file $reports/6_eco_clock_check_$attempt.rpt
  run_check $route_db $check_file $reports/6_eco_clock_check_$attempt.log
  set pairs  {}
  set single 0
  foreach marker [concat [read_markers $check_file] $router_markers] {
    set nets [lindex $marker 6]
    if {[llength [lmap name $nets { expr {[dict exists $routed $name] ? 1 : [continue]} }]] == 0} {
      continue
    }
    if {[llength $nets] >= 2} {
      if {$marker ni $pairs} {
        lappend pairs $marker
      }
    } else {
      incr single
    }
  }
  lappend log [list $attempt [llength $pairs] $single [llength $router_markers] $to_route]
  note "route attempt $attempt: [llength $router_markers] router violations; checker markers between two nets on nets routed here: [llength $pairs], on one such net: $single"
  foreach marker $pairs {
    note "marker [describe $marker]"
  }
  if {[llength $pairs] == 0} {
    break
  }
  # The routed nets of each marker route again, with their held partners
  # wider at the marker's place
  set to_route {}
  foreach marker $pairs {
    lassign $marker - layer mx0 my0 mx1 my1 nets
    foreach name $nets {
      if {[dict exists $routed $name]} {
        if {$name ni $to_route} {
          lappend to_route $name
        }
      } else {
        set place [list $name $layer $mx0 $my0 $mx1 $my1]
        if {$place ni $places} {
          lappend places $place
        }
      }
    }
  }
}
if {[llength $pairs] > 0} {
  utl::warn FLW 300 "ECO clock: [llength $pairs] checker markers between two nets remain on nets routed here; sign-off's routing check judges them"
}

# ----------------------------------------------------------------------------
# Finish, timing and record
# ----------------------------------------------------------------------------

set spef $objects/6_eco_clock.spef
set env(ECO_FINISH_IN)   $current
set env(ECO_FINISH_OUT)  $results/6_1_fill.odb
set env(ECO_FINISH_SPEF) $spef
if {[catch {exec $openroad -exit -no_init -threads $::env(NUM_CORES) $here/eco_finish.tcl \
              >& $reports/6_eco_clock_finish.log} message]} {
  utl::error FLW 301 "ECO clock: the finishing session stopped (6_eco_clock_finish.log): $message"
}
file delete -force $current

set ::env(ECO_REPORT)  $objects/6_eco_clock_timing.tsv
set ::env(ECO_CHANGES) $objects/6_eco_clock_changes.txt
set ::env(ECO_TIGHT)   $objects/6_eco_clock_tight.txt
file delete -force $::env(ECO_REPORT)
foreach mode {func shift} {
  foreach corner {slow typical fast} {
    set ::env(ECO_MODE)   $mode
    set ::env(ECO_CORNER) $corner
    set ::env(ECO_LABEL)  after
    set ::env(ECO_DB)     $results/6_1_fill.odb
    set ::env(ECO_SPEF)   $spef
    set ::env(ECO_OUT)    ""
    set ::env(ECO_SWAP)   0
    exec $openroad -exit -no_init -threads $::env(NUM_CORES) $here/eco_timing.tcl >@ stdout 2>@ stderr
  }
}

set report [open $reports/6_eco_clock.rpt w]
puts $report "# Slack (ps) after the stage, by mode and corner: setup WNS, TNS, ends; hold WNS, TNS, ends"
set handle [open $::env(ECO_REPORT)]
puts -nonewline $report [read $handle]
close $handle
puts $report [join $report_lines "\n"]
puts $report "# Route: attempt, checker markers between two nets on nets routed here, on one such net, router violations, nets routed"
foreach entry $log {
  lassign $entry label pair_count single_count router_count nets
  puts $report "route $label $pair_count $single_count $router_count [join $nets { }]"
}
foreach marker $pairs {
  puts $report "left [describe $marker]"
}
puts $report "router violations by pass [join $passes { }]"
puts $report "seconds [expr {[clock seconds] - $started}]"
close $report
utl::info FLW 302 [format "ECO clock: %d cells moved, %d nets restored, %d nets routed, %d markers between two nets left, %d s" \
  [llength $causes] [dict size $restore] [dict size $routed] [llength $pairs] [expr {[clock seconds] - $started}]]
