# ============================================================================
# eco_drt.tcl
# Procedures of the top ECO's route, shared by the stage's own session
# (eco_route.tcl) and the sessions that route again (eco_reroute.tcl)
# ============================================================================

# Sourced at the top level, with a database loaded.

set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]

# Runs body for each shape of a net's wires, with shape, point and layer set
# in the caller
proc wire_shapes {net body} {
  upvar shape shape point point layer layer
  $::path_iterator begin [$net getWire]
  while {[$::path_iterator getNextPath $::path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      set point [$::path_shape cget -point]
      if {[$shape isVia]} {
        set via   [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      uplevel 1 $body
    }
  }
}

proc clear_wire {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

proc eco_find_net {block name} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# The gcell lines that enclose low to high, from one grid axis
proc gcell_span {grid low high} {
  set first [lindex $grid [expr {max(0, [lsearch -bisect -integer $grid $low])}]]
  set index [lsearch -bisect -integer $grid $high]
  set last  [lindex $grid [expr {min($index + 1, [llength $grid] - 1)}]]
  return [list $first $last]
}

# A net's guides made again from its own wires: the gcells that each wire
# and each via's two layers cover, and those of each pin on its own layers
# and the routing layer above. The wires alone left some pins uncovered on
# trial eco-t12 (DRT-0215), since a path's first via and the router's
# patches do not all come through the path iterator.
proc guides_from_wire {net} {
  set block  [ord::get_db_block]
  set grid_x [[$block getGCellGrid] getGridX]
  set grid_y [[$block getGCellGrid] getGridY]
  set tech   [ord::get_db_tech]
  set boxes  [dict create]
  set pins   {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox] [lmap geometry [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {
      $mpin getGeometry }]] { $geometry getTechLayer }]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend pins [$bpin getBBox] [lmap box [$bpin getBoxes] { $box getTechLayer }]
    }
  }
  foreach {box layers} $pins {
    foreach pin_layer [lsort -unique $layers] {
      if {$pin_layer eq "NULL" || [$pin_layer getRoutingLevel] == 0} {
        continue
      }
      set above [$tech findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
      foreach guide_layer [list $pin_layer $above] {
        if {$guide_layer ne "NULL"} {
          dict set boxes [list [$guide_layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            $guide_layer
        }
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    wire_shapes $net {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict set boxes [list [$via_layer getName] [$point x] [$point y] [$point x] [$point y]] $via_layer
        }
      } else {
        dict set boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
          [$shape getTechLayer]
      }
    }
  }
  $net clearGuides
  set made [dict create]
  dict for {key wire_layer} $boxes {
    lassign $key - x0 y0 x1 y1
    lassign [gcell_span $grid_x $x0 $x1] x_low x_high
    lassign [gcell_span $grid_y $y0 $y1] y_low y_high
    set guide_key [list [$wire_layer getName] $x_low $y_low $x_high $y_high]
    if {[dict exists $made $guide_key]} {
      continue
    }
    dict set made $guide_key 1
    odb::dbGuide_create $net $wire_layer $wire_layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
  }
  return [dict size $made]
}

# A detailed route of the nets in routed (a dict of name and net) with every
# other net held as fixed metal, from seed (OR_SEED where empty), for
# end_iter passes at most. bloats maps a held net to marker places {layer
# x0 y0 x1 y1} in database units: its wires on that layer within 0.5 um of
# such a place are held 0.035 um wider on each side, a little more than the
# kit's corner spacing (0.02 um) and end-of-line keep-out (0.031 um) on M2
# and M3, which the router keeps against ordinary nets only.
# Returns the router's error message, or an empty string.
#
# A router that starts from existing wires checks every wire on the die
# against the pin access that it has just computed, which took 50 minutes
# on 3 threads for this top and stopped on DRT-1231 at a flop's D pin on a
# net that nothing had touched. The kept nets are therefore made special for
# the route, with their shapes copied to special wires, so that the router
# sees them as fixed metal like the power grid. The router rewrites the
# wires of every net it knows, special ones too, so their own wires are
# detached meanwhile; they and the guides come back unchanged afterwards.
#
# The router reads the design once a session: a second route in the same
# session keeps the first one's view of which nets are special, and a held
# net of the first route then has no guides in the second (DRT-0218 on
# trials eco-t10 and eco-t12). Each route after the first therefore runs in
# a session of its own (eco_reroute.tcl).
proc eco_held_route {block routed seed end_iter drc_file route_log {bloats {}}} {
  set held   {}
  set guides {}
  set dbu    [$block getDbUnitsPerMicron]
  set reach  [expr {$dbu / 2}]
  set widen  [expr {round(0.035 * $dbu)}]
  set widened 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"
        || [dict exists $routed [$net getName]]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    wire_shapes $net {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $swire $via [$point x] [$point y] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
        if {[dict exists $bloats [$net getName]]} {
          foreach place [dict get $bloats [$net getName]] {
            lassign $place place_layer x0 y0 x1 y1
            if {$place_layer eq $layer && [$shape xMin] <= $x1 + $reach && [$shape xMax] >= $x0 - $reach
                && [$shape yMin] <= $y1 + $reach && [$shape yMax] >= $y0 - $reach} {
              odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] - $widen}] \
                [expr {[$shape yMin] - $widen}] [expr {[$shape xMax] + $widen}] \
                [expr {[$shape yMax] + $widen}] NONE
              incr widened
              break
            }
          }
        }
      }
    }
    foreach guide [$net getGuides] {
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend held $net $wire
  }
  utl::info FLW 227 "ECO: [expr {[llength $held] / 2}] nets held as fixed metal ($widened wires held wider beside markers), [dict size $routed] routed"

  # swapMaster and insert_buffer leave their cells without an entry in the
  # pin access that the first route stored, and the router's write-back of a
  # catalog so mixed crashed after a clean route (double free). The catalog
  # is cleared, and the router computes all of it again, as on a first route.
  set access_sets 0
  foreach inst [$block getInsts] {
    set access_sets [expr {max($access_sets, [$inst getPinAccessIdx] + 1)}]
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < $access_sets} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }

  set route_args [list -output_drc $drc_file -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  if {$seed eq ""} {
    append_env_var route_args OR_SEED -or_seed 1
  } else {
    lappend route_args -or_seed $seed
  }
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  lappend route_args -droute_end_iter $end_iter
  file delete -force $drc_file
  set route_failed [catch {tee -file $route_log [list detailed_route {*}$route_args]} route_message]

  foreach {net wire} $held {
    odb::dbNet_destroySWires $net
    odb::dbNet_clearSpecial $net
    odb::dbWire_attach $wire $net
  }
  # A new guide goes ahead of a net's others, and the router reads them in
  # order: created in reverse, they come back in their first order.
  foreach entry [lreverse $guides] {
    lassign $entry net layer via_layer box congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
  return [expr {$route_failed ? $route_message : ""}]
}
