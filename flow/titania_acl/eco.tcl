# ============================================================================
# eco.tcl
# Hold and setup repair on the routed top
# ============================================================================

# The routed top is timed with its extracted parasitics at both corners.
# Endpoints that miss hold get a delay buffer in front of the pin, where
# setup has room for it; cells on paths that miss setup are swapped one
# threshold faster, which keeps their footprint. Only the new buffers are
# legalized, and only the nets whose pins changed are routed again. The
# repaired database replaces 6_1_fill.odb, from which the flow's final
# report and GDS steps write 6_final again.
#
# Status: not working. Three trials ran on a copy of the routed partition
# with ECO_HOLD_TARGET of 20 ps (53 buffers), on 4 threads:
#  1. Wires removed from every net within 1 um of a new buffer (1,789
#     nets): the router's third pass stopped on a scan enable pin without an
#     access point (DRT-1231).
#  2. This version: one free site on each side of a new buffer, only the 53
#     touched nets' wires removed, and on DRT-1231 the reported pin's net
#     removed and the router run again. It stopped on DRT-1231 three times,
#     each time on another scan flop's SE pin, and the count after a start's
#     first pass rose (953, then 1,533); about 20 minutes a pass. Stopped
#     in its fourth start.
#  3. As 2, with pin_access before the incremental global route: no
#     DRT-1231 in its first pass, but 12,503 violations after it, where the
#     kept wires presumably met access points chosen anew (not traced).
#     Stopped.
# The stage is therefore not part of make signoff.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

set setup_before [worst max]
set hold_before  [worst min]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Hold: a delay buffer ahead of each failing pin
# ----------------------------------------------------------------------------

# A BUFx2 adds about 12 ps at FF and 25 ps at SS, so a pin takes one only
# where setup keeps 40 ps after it. The hold target leaves 5 ps, as the flow's
# own margin does at the tree (ECO_HOLD_TARGET overrides it, to try the
# stage on a database that meets hold). Pins of partitions are data inputs like any
# other, and the buffer goes on the top's side of them.
set hold_target  [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 5.0}]
set setup_room   40.0
set hold_cell    BUFx2_ASAP7_75t_R
set hold_count   0
set hold_skipped [dict create]
set touched      [dict create]

remove_fillers
global_route -start_incremental

for {set round 0} {$round < 6 && [worst min] < $hold_target} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $hold_target] {
    lappend pins [get_full_name [$path_end pin]]
  }
  set added 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < $setup_room} {
      dict set hold_skipped $name [get_property $pin slack_max]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    set inst  [$iterm getInst]
    set box   [$iterm getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[[$inst getMaster] isBlock]} {
      # Beside the partition's pin edge, in the spine: north for the south
      # row (R0), south for the mirrored north row (MX)
      set y [expr {[$inst getOrient] eq "R0" ? $y + 1.0 : $y - 1.0}]
    }
    dict set touched [$net getName] 1
    set buffer eco_hold_$hold_count
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list $x $y] \
      -buffer_name $buffer -net_name $buffer
    incr hold_count
    incr added
  }
  utl::info FLW 196 [format "ECO hold round %d: %d buffers, hold %.1f ps, setup %.1f ps" \
    $round $added [worst min] [worst max]]
  if {$added == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Setup: threshold swaps on failing paths
# ----------------------------------------------------------------------------

proc faster {master} {
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L} {
    if {[string match *$slow $master]} {
      return [string range $master 0 end-[string length $slow]]$fast
    }
  }
  return ""
}

set swaps 0
for {set round 0} {$round < 4 && [worst max] < 0.0} {incr round} {
  set targets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 \
                      -endpoint_path_count 3 -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {!$clocked} {
        dict set targets [$inst getName] $inst
      }
    }
  }
  set swapped 0
  dict for {name inst} $targets {
    set master [[ord::get_db] findMaster [faster [[$inst getMaster] getName]]]
    if {$master ne "NULL" && [$master getWidth] == [[$inst getMaster] getWidth]} {
      $inst swapMaster $master
      incr swapped
    }
  }
  incr swaps $swapped
  utl::info FLW 197 [format "ECO setup round %d: %d cells swapped, setup %.1f ps, hold %.1f ps" \
    $round $swapped [worst max] [worst min]]
  if {$swapped == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Legalize the new buffers only, then route what changed
# ----------------------------------------------------------------------------

set held {}
set added_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend added_insts [$inst getName]
  }
}
# A new buffer that abuts a routed cell can take its pins' access points;
# one free site on each side keeps them.
if {[llength $added_insts] > 0} {
  set_placement_padding -instances [get_cells $added_insts] -left 1 -right 1
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

proc destroy_wire {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# Pins that the router reported without an access point, read from this
# step's log (the router's error carries only its number). The names keep
# the database's escapes, as findITerm wants them.
proc unreachable_pins {seen} {
  set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "6_eco"}]
  set log $::env(LOG_DIR)/$stem.log
  set pins {}
  if {![file exists $log]} {
    return $pins
  }
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      if {[lsearch -exact $seen $pin] < 0 && [lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  close $handle
  return $pins
}

set cleared 0
dict for {name -} $touched {
  incr cleared [destroy_wire [$block findNet $name]]
}
utl::info FLW 199 "$cleared wires removed for routing again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 \
  -or_seed 1 -verbose 1]
set seen {}
set attempt 0
while {[catch {detailed_route {*}$route_args} message]} {
  incr attempt
  set pins [unreachable_pins $seen]
  if {$attempt > 3 || [llength $pins] == 0} {
    utl::error FLW 200 "detailed_route stopped ($message) after $attempt attempts"
  }
  set cleared 0
  foreach pin $pins {
    lappend seen $pin
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL"} {
      incr cleared [destroy_wire [$iterm getNet]]
    }
  }
  utl::warn FLW 201 "detailed_route stopped ($message) on [join $pins {, }]; $cleared nets removed, routing again"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set drc_count 0
if {[file exists $::env(REPORTS_DIR)/6_eco_drc.rpt]} {
  set handle [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
  set drc_count [regexp -all {violation type} [read $handle]]
  close $handle
}

set report [open $::env(REPORTS_DIR)/6_eco.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    puts $report "added $name [[$inst getMaster] getName]"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $report "swapped $name [dict get $masters $name] -> [[$inst getMaster] getName]"
  }
}
dict for {name slack} $hold_skipped {
  puts $report [format "hold left %s (setup slack %.1f ps)" $name $slack]
}
puts $report [format "before routing again: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps (placement parasitics for new nets)" \
  $setup_before [worst max] $hold_before [worst min]]
puts $report [format "%d hold buffers, %d swaps, %d router violations" $hold_count $swaps $drc_count]
close $report
utl::info FLW 195 [format "ECO: %d hold buffers, %d swaps, %d router violations" \
  $hold_count $swaps $drc_count]
if {$drc_count > 0} {
  utl::error FLW 198 "ECO routing left $drc_count violations"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
