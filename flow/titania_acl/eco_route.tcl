# ============================================================================
# eco_route.tcl
# New cells of the top ECO legalized, their nets routed again
# ============================================================================

# Sourced by eco.tcl at its top level, with the edited database loaded and
# new_cells, added, swapped and is_new set, when the edits added cells.

source $here/eco_drt.tcl

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Nets that change
# ----------------------------------------------------------------------------

set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set cleared 0
dict for {name net} $touched {
  incr cleared [clear_wire $net]
}

# Boxes bucketed by 10 um tiles
set tile [expr {10 * $dbu}]
proc tiled {boxes} {
  set tiles [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set x [expr {$x0 / $::tile}]} {$x <= $x1 / $::tile} {incr x} {
      for {set y [expr {$y0 / $::tile}]} {$y <= $y1 / $::tile} {incr y} {
        dict lappend tiles $x,$y $box
      }
    }
  }
  return $tiles
}
proc overlaps {tiles x0 y0 x1 y1} {
  for {set x [expr {$x0 / $::tile}]} {$x <= $x1 / $::tile} {incr x} {
    for {set y [expr {$y0 / $::tile}]} {$y <= $y1 / $::tile} {incr y} {
      if {![dict exists $tiles $x,$y]} {
        continue
      }
      foreach box [dict get $tiles $x,$y] {
        lassign $box a b c d
        if {$x0 <= $c && $x1 >= $a && $y0 <= $d && $y1 >= $b} {
          return 1
        }
      }
    }
  }
  return 0
}
proc around {insts reach} {
  lmap inst $insts {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
         [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
  }
}

# ----------------------------------------------------------------------------
# Placement of the new buffers
# ----------------------------------------------------------------------------

# Only the new buffers move, with one free site on each side for the pins
# of routed neighbours
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $new_cells] > 0} {
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
}

# Routed nets keep their wires. A clock net routed again moves its leaf
# latencies, and on the release run of 13cf933 one such net, routed again
# beside a VDD via stack, left the one violation that the router could not
# remove. A data net whose metal the new cells land on is routed again as
# well, against held neighbours whose corner and end-of-line rules the
# router does not keep (see the route below): on the release runs of
# 016d78f (top-r19, top-b4) 5 and 4 such nets were routed again, and the
# one marker that sign-off counted on each top lay on one of the 11 and 7
# nets routed. The M1 and M2 metal of every routed net within 20 um of a
# new cell, widened by the same 0.1 um that releases a net below, is
# therefore a placement blockage while the new cells are legalized, so
# that they land on free sites and only their own nets are routed. (Trial
# eco-t9 on those two databases: no kept net released, 6 and 3 nets
# routed, no marker on them.) Where no free site lies within reach, the
# release below still applies.
set margin    [expr {$dbu / 10}]
set near      [tiled [around $new_cells [expr {20 * $dbu}]]]
set blockages {}
set blocked   [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  wire_shapes $net {
    if {$layer in {M1 M2} && [overlaps $near [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      dict incr blocked [$net getSigType]
      lappend blockages [odb::dbBlockage_create $block \
        [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
    }
  }
}
utl::info FLW 229 "ECO: [llength $blockages] wire shapes blocked for the legalization, by signal type: $blocked"
set inserted [dict create]
foreach inst $new_cells {
  dict set inserted [$inst getName] [$inst getLocation]
}
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[llength $new_cells] > 0} {
  set_placement_padding -instances [get_cells $added] -left 0 -right 0
}
check_placement -verbose
global_connect
set moved 0.0
set far   {}
foreach inst $new_cells {
  lassign [dict get $inserted [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set moved [expr {max($moved, $distance)}]
  if {$distance > 10.0} {
    lappend far [format "%s %.2f um" [$inst getName] $distance]
  }
}
if {[llength $far] > 0} {
  utl::info FLW 242 "ECO: new cells moved over 10 um: [join $far {, }]"
}
utl::info FLW 241 [format "ECO: new cells legalized, the farthest %.2f um from where they were inserted" $moved]

# The placer does not see wires. A kept net whose M1 or M2 metal lies on a
# new cell, or within 0.1 um of it, would short its pins or block their
# access, so it is routed again. Clock nets are released only where the
# legalization could not keep off their metal; the log counts them by
# signal type. (On top-r13, with every kept net held and clock metal
# blocked, the router of that time still had 12 to 15 violations after 20
# passes; the stage then released clock nets too, 52 of them, whose leaf
# latencies moved by up to 21 ps.)
set on_cells [tiled [around $new_cells $margin]]
set released [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set hit 0
  wire_shapes $net {
    if {!$hit && $layer in {M1 M2} && [overlaps $on_cells [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      set hit 1
    }
  }
  if {$hit} {
    dict set touched [$net getName] $net
    dict incr released [$net getSigType]
    clear_wire $net
  }
}
utl::info FLW 221 "ECO: [llength $new_cells] new cells, [llength $swapped] swaps, $cleared wires removed, kept nets on new cells: $released"

# Connecting the new cells' pins again marks their nets for the incremental
# global route
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
global_route -end_incremental

# The incremental global route writes no guide for a net whose pins share a
# gcell, which most short buffer nets do. Such a net gets what the full
# global route gives it: its gcells on M1, reached by a via, and on M2.
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set tech        [ord::get_db_tech]
set pin_layer   [$tech findLayer M1]
set route_layer [$tech findLayer M2]
set guided 0
dict for {name net} $touched {
  if {[llength [$net getGuides]] > 0} {
    continue
  }
  set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
  lassign [gcell_span $grid_x [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
             [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]] x_low x_high
  lassign [gcell_span $grid_y [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
             [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]] y_low y_high
  set area [odb::new_Rect $x_low $y_low $x_high $y_high]
  set guide [odb::dbGuide_create $net $pin_layer $route_layer $area 0]
  $guide setIsConnectedToTerm 1
  odb::dbGuide_create $net $route_layer $pin_layer $area 0
  incr guided
}
utl::info FLW 226 "ECO: $guided nets in one gcell given guides"
phase placed

# ----------------------------------------------------------------------------
# Detailed route of the changed nets alone
# ----------------------------------------------------------------------------

# The routed nets are routed with every other net held as fixed metal
# (eco_held_route in eco_drt.tcl). A violation that the router leaves after
# all its passes lies where it cannot move fixed metal: on the release run
# of 13cf933, one M3 spacing between VDD and a clock net that the stage had
# routed again.
#
# The router does not hold its new wires to the end-of-line and corner
# rules against special wires, so a clean route can still break them
# beside a held net: on top-r16g, sign-off's routing check found 98 such
# violations and on top-r17 253, each on a net routed here, most between
# it and a held net. Once the held nets are ordinary again, the router's own checker
# (drt::check_drc) therefore reads the whole die. On top-r16g it found 415
# markers, each of sign-off's 98 among them by layer, net and place. Every
# marker on a net routed here counts: that net loses its wires and is
# routed once more, from another seed, with every other net held and the
# held net beside the marker held wider there, for as many attempts as are
# set below. A
# marker on other nets only is reported, not acted on, since the routed
# database before the stage was judged without it. The stage warns of the
# markers that remain, between two nets and on one net alone, which the
# checker also sets where sign-off finds nothing (eco_violations).

# Markers in a checker report on nets of rerouted: the count of those
# between two nets, the count of those on one net alone, their signal nets
# together, the count of the markers on other nets, and the first kinds as
# {nets layer x0 y0 x1 y1}, in um. The checker marks
# more than sign-off's routing check counts: on the rev a partition's routed
# database, which that check passes, 364 markers on one net against its own
# wires and 36 between two nets.
proc eco_violations {block file rerouted} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pairs   0
  set singles 0
  set other   0
  set nets    [dict create]
  set boxes   {}
  foreach {- sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $text] {
    set found [dict create]
    set names [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] {set name}]]
    foreach name $names {
      set net [eco_find_net $block $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set found [$net getName] $net
      }
    }
    set mine [llength [lmap name [dict keys $found] { expr {[dict exists $rerouted $name] ? 1 : [continue]} }]]
    if {$mine == 0} {
      incr other
      continue
    } elseif {[llength $names] >= 2} {
      incr pairs
    } else {
      incr singles
    }
    set nets [dict merge $nets $found]
    lappend boxes [list [dict keys $found] $layer $x0 $y0 $x1 $y1]
  }
  return [list $pairs $singles $nets $other $boxes]
}

# The router's checker on a database file, in a session of its own: in the
# session that routed, it keeps the router's view of the held nets as
# special (on top-r16's ECO it found 4 violations there and 415 in a
# session of its own).
proc eco_check {db_file check_file log_file} {
  file delete -force $check_file
  set script [file rootname $db_file].tcl
  set handle [open $script w]
  puts $handle [list read_db $db_file]
  puts $handle [list drt::check_drc -output_file $check_file]
  close $handle
  if {[catch {exec $::openroad -exit -no_init -threads $::env(NUM_CORES) $script >& $log_file} message]} {
    utl::error FLW 233 "ECO: the router's checker stopped: $message"
  }
  if {![file exists $check_file]} {
    utl::error FLW 231 "ECO: the router's checker wrote no report"
  }
}

proc write_names {file names} {
  set handle [open $file w]
  puts $handle [join $names "\n"]
  close $handle
}

# A route, checked, and up to ECO_ROUTE_ATTEMPTS in all. With hundreds of
# nets this did not converge on the trials (record "Top ECO Stage on the
# Routed Database", section 7): around blocked marker places 98 markers fell
# to 91, and with twice the spacing on the routed nets the router's first
# pass read 19,636 violations and its second the same, on top-r18. Since the
# stage now adds cells only for real misses, it routes a handful of nets: on
# the release run at 016d78f, 11 nets on revision a and 7 on revision b,
# each leaving one marker. A second route of revision a's marked net alone,
# from another seed, left the same marker. On the second release run
# (11abe3d), revision b's stage left 5 markers, each between a net routed
# here and a held one. Each later attempt therefore routes the marked nets
# again with their held partners' wires held wider beside the markers, in
# a session of its own. On trial eco-t16 (revision b's top-b5 database)
# the second route left 1 of the 5 markers, and a third, with only the
# last marker's partner widened, went back to an earlier one; the places
# now add up, and four attempts are the default.
set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 4}]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set passes   {}
set checks   {}
set rerouted $touched
set routed_db ""
set places    {}

for {set attempt 0} {$attempt < $attempts} {incr attempt} {
  set suffix    [expr {$attempt ? "_$attempt" : ""}]
  set drc_file  $reports/6_eco_drc$suffix.rpt
  set route_log $reports/6_eco_route$suffix.log
  set check_db  $objects/6_eco_route$suffix.odb
  if {$attempt == 0} {
    # The route ends after 20 passes, ten on a later attempt, and the
    # checker judges it: the router counts the wider spacing among its
    # violations, and on a trial with marker places blocked it held 9 from
    # its fifth pass on. Without a cap it runs to 64.
    set message [eco_held_route $block $touched "" 20 $drc_file $route_log]
    if {$message ne ""} {
      utl::error FLW 236 "ECO detailed route stopped: $message"
    }
    write_db $check_db
  } else {
    set env(ECO_REROUTE_IN)       $routed_db
    set env(ECO_REROUTE_OUT)      $check_db
    set env(ECO_REROUTE_NETS)     $objects/6_eco_route${suffix}_nets.txt
    set env(ECO_REROUTE_PLACES)   $objects/6_eco_route${suffix}_places.txt
    set env(ECO_REROUTE_SEED)     [expr {42 + $attempt}]
    set env(ECO_REROUTE_DRC)      $drc_file
    set env(ECO_REROUTE_LOG)      $route_log
    write_names $env(ECO_REROUTE_NETS) [dict keys $touched]
    write_names $env(ECO_REROUTE_PLACES) $places
    if {[catch {exec $openroad -exit -no_init -threads $::env(NUM_CORES) $here/eco_reroute.tcl \
                  >& $reports/6_eco_reroute$suffix.log} message]} {
      utl::error FLW 245 "ECO: route attempt $attempt stopped (6_eco_reroute$suffix.log): $message"
    }
  }
  if {$routed_db ne "" && $routed_db ne $check_db} {
    file delete -force $routed_db
  }
  set routed_db $check_db

  set handle [open $route_log]
  lappend passes {*}[lmap {- count} [regexp -all -inline {Number of violations = (\d+)} [read $handle]] { set count }]
  close $handle
  set drc_count 0
  if {[file exists $drc_file]} {
    set handle [open $drc_file]
    set drc_count [regexp -all {violation type} [read $handle]]
    close $handle
  }

  set check_file $reports/6_eco_check$suffix.rpt
  eco_check $check_db $check_file $reports/6_eco_check$suffix.log
  lassign [eco_violations $block $check_file $rerouted] check_count single_count check_nets other_count \
    marker_boxes
  lappend checks $check_count/$single_count
  utl::info FLW 232 "ECO attempt $attempt: $drc_count router violations; checker markers on nets routed here: $check_count between two nets, $single_count on one net; $other_count on other nets"

  if {$check_count == 0 || $attempt == $attempts - 1} {
    break
  }
  # The nets routed here that carry a marker are routed again, from another
  # seed, in a session of their own, with every other net held and the held
  # partner's wires beside each marker held wider than they are, so that
  # the router keeps the corner and end-of-line distance that it does not
  # keep against held metal (eco_drt.tcl). On trial eco-t14 the partners
  # were routed too, from guides made from their own wires: the 7 markers
  # of the first route were gone, and 8 new ones stood between the
  # partners and their own held neighbours.
  set marked $check_nets
  if {[file exists $drc_file]} {
    set handle [open $drc_file]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $handle]] {
      set net [eco_find_net $block $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set marked [$net getName] $net
      }
    }
    close $handle
  }
  set touched [dict create]
  dict for {name net} $marked {
    if {[dict exists $rerouted $name]} {
      dict set touched $name $net
    }
  }
  if {[dict size $touched] == 0} {
    utl::info FLW 228 "ECO: no net of the markers was routed here"
    break
  }
  # Places add up over the attempts, so that a later route keeps clear of
  # the earlier markers' partners too (trial eco-t16: the second route
  # cleared 4 of 5 markers and met another held net beside the fifth)
  foreach marker $marker_boxes {
    lassign $marker names layer x0 y0 x1 y1
    foreach name $names {
      if {![dict exists $rerouted $name]} {
        set place [list $name $layer $x0 $y0 $x1 $y1]
        if {$place ni $places} {
          lappend places $place
        }
      }
    }
  }
  utl::info FLW 228 "ECO: [dict size $touched] nets of the markers routed again, held nets widened at [llength $places] places so far"
}
phase routed

# After a later attempt, the route stands in a database that this session
# does not hold, and eco.tcl finishes it in a session of its own
# (eco_finish.tcl). Otherwise it is finished here.
if {$attempt == 0} {
  file delete -force $routed_db
  set routed_db ""
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
}

if {$single_count > 0} {
  utl::warn FLW 234 "ECO: $single_count checker markers on one net alone remain on nets routed here; sign-off's routing check judges them"
}
# Markers left stand in the report, and sign-off's routing and drc checks
# judge the database.
if {$check_count > 0} {
  utl::warn FLW 224 "ECO detailed route left $check_count checker markers between two nets with one routed here"
}
