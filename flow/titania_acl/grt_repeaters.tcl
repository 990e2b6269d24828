# ============================================================================
# grt_repeaters.tcl
# Repeaters on long data nets whose estimated slew is high, before routing
# ============================================================================

# Sourced by post_global_route.tcl, after the stage's own repair, with the
# global routes' parasitics estimated at both corners.
#
# The stage's repair_design holds slew to 20% below the 320 ps limit on the
# global routes' estimate, but long nets come out slower once routed and
# extracted. On top-b3 (revision b), 20 data nets read 290 ps or more at SS
# after routing, two of them over the limit (354.2 and 369.5 ps), which the
# ECO stage then mended with repeaters that had to be routed again. Against
# the global routes' estimate (diagnosis on top-b3's 5_1_grt.odb) those 20
# nets read 160 to 366 ps, the routed slew 1.01 to 1.84 times the estimate,
# and 1.58 on the worst one over the limit (224.3 ps estimated, 168 um
# across). One net, 366 ps on the estimate, had been left by repair_design
# altogether. Every net over the limit after routing, and all but one over
# 300 ps, read over GRT_REPEATER_SLEW (220 ps) on the estimate and spanned
# more than GRT_REPEATER_SPAN (40 um): 182 nets on top-b3's global routes.
#
# Each such net gets a BUFx4 half way from its driver to the loads above
# the threshold, and those loads move to it, as the ECO stage does after
# routing. The repeaters are legalized and their nets routed globally, so
# that the detailed route takes them like any other net.

set ::grt_slew_limit [expr {[info exists ::env(GRT_REPEATER_SLEW)] ? $::env(GRT_REPEATER_SLEW) : 220.0}]
set ::grt_span_limit [expr {[info exists ::env(GRT_REPEATER_SPAN)] ? $::env(GRT_REPEATER_SPAN) : 40.0}]
set ::grt_cell       BUFx4_ASAP7_75t_R

proc grt_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Half-perimeter of a net's pins in um
proc grt_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [grt_centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [grt_centre [$bterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

proc grt_worst_slew {} {
  set worst 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc grt_repeaters {} {
  global grt_slew_limit grt_span_limit grt_cell
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Data nets with a load over the threshold, and those loads
  set slow_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $grt_slew_limit} {
        dict lappend slow_nets [$net getName] $iterm
      }
    }
  }

  set before [grt_worst_slew]
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  global_route -start_incremental
  # insert_buffer legalizes each repeater on the detailed placer's grid,
  # which a session that has not placed yet lacks (SIGFPE in
  # pointOffMacro): a pass over the legal placement builds it.
  detailed_placement
  set added 0
  set short 0
  dict for {name loads} $slow_nets {
    set net [$block findNet $name]
    if {[grt_span $net] <= $grt_span_limit} {
      incr short
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [grt_centre [$driver getBBox]] from_x from_y
    } elseif {[llength [$net getBTerms]]} {
      lassign [grt_centre [[lindex [$net getBTerms] 0] getBBox]] from_x from_y
    } else {
      continue
    }
    set to_x 0.0
    set to_y 0.0
    foreach load $loads {
      lassign [grt_centre [$load getBBox]] x y
      set to_x [expr {$to_x + $x / [llength $loads]}]
      set to_y [expr {$to_y + $y / [llength $loads]}]
    }
    set x [expr {($from_x + $to_x) / 2.0 / $dbu}]
    set y [expr {($from_y + $to_y) / 2.0 / $dbu}]
    set pins [lmap load $loads { get_pins [[$load getInst] getName]/[[$load getMTerm] getName] }]
    insert_buffer -buffer_cell $grt_cell -load_pins $pins -location [list $x $y] \
      -buffer_name grt_slew_ -net_name grt_slew_net_
    incr added
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repeaters.rpt
  estimate_parasitics -global_routing
  set setup_repeaters [sta::time_sta_ui [sta::worst_slack_cmd max]]

  # A repeater is one more stage on the path. On top-b3's global routes the
  # 182 repeaters took setup from 32.2 to 6.6 ps, most on the config paths
  # across the die that the placement's repair had already buffered, so the
  # stage's own timing repair runs again, with its margins, before routing.
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repeaters_timing.rpt
  estimate_parasitics -global_routing

  # A net whose pins share one gcell gets no guide from the incremental
  # route, and the detailed route would stop on it
  set unguided 0
  foreach net [$block getNets] {
    if {[string match grt_slew_net_* [$net getName]] && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    utl::error FLW 239 "$unguided repeater nets have no global route guide"
  }
  set kept 0
  foreach inst [$block getInsts] {
    if {[string match grt_slew_* [$inst getName]]} {
      incr kept
    }
  }
  utl::info FLW 238 [format "%d repeaters on data nets over %.0f ps and %.0f um (%d nets over the slew but shorter), %d left after timing repair; worst load slew %.1f -> %.1f ps, setup %.1f -> %.1f (repeaters) -> %.1f ps, hold %.1f -> %.1f ps" \
    $added $grt_slew_limit $grt_span_limit $short $kept $before [grt_worst_slew] \
    $setup_before $setup_repeaters [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    $hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

grt_repeaters
