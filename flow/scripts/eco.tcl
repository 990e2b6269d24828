# ==============================================================================
# eco.tcl
# Threshold swaps on the routed partition
# ==============================================================================

# The routed partition missed setup at SS by up to 10 ps on three paths from
# the miss queue's order head to the probe threads' key registers, all inside
# the partition. Swapping cells on such paths to a faster threshold keeps
# every footprint and pin, so the routing stands and only the GDS is written
# again. Drivers of nets that come near the slew limit are swapped the same
# way (below). The repaired database replaces 6_1_fill.odb, from which the flow's
# final report and GDS steps write 6_final again.

# The flow's own loader leaves the global router watching the database, and
# its callback crashes on a swap in a routed database that it did not route.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

set block   [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

set setup_before [worst max]
set hold_before  [worst min]

# repair_timing's own swap crashes in the global router's callback here, so
# cells on the failing paths are swapped one threshold faster by name, RVT to
# LVT first and then LVT to SLVT, until setup holds with 5 ps to spare.
proc faster {master} {
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $master]} {
      return [string range $master 0 end-[string length $slow]]$fast
    }
  }
  return ""
}

for {set round 0} {$round < 4 && [worst max] < 5.0} {incr round} {
  set targets {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 \
                      -endpoint_path_count 3 -slack_max 5.0] {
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
  utl::info FLW 194 [format "ECO round %d: %d cells swapped, setup %.1f ps" $round $swapped [worst max]]
  if {$swapped == 0} {
    break
  }
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# Sign-off holds every data pin to 320 ps at each corner. The flow repairs
# slew on its own estimate, and the routed revision b partition of the third
# release build (part-b9) read 321.2, 320.2 and 320.1 ps at FF on three
# pins, all loads of one BUFx10 in LVT with 37 loads: the fast corner's
# larger pin capacitances outweigh its faster driver there, so FF read 14
# ps above TT. The driver of each net with a load above SLEW_TARGET at
# either corner is swapped one threshold faster, which keeps footprint,
# pins and wires, as long as setup keeps 5 ps.
set slew_target [expr {[info exists ::env(ECO_SLEW_TARGET)] ? $::env(ECO_SLEW_TARGET) : 310.0}]
proc slew_drivers {target} {
  set drivers [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "NULL" && [get_property $pin slew_max] > $target} {
        set slew [get_property $pin slew_max]
        set name [[$driver getInst] getName]
        if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 1] < $slew} {
          dict set drivers $name [list [$driver getInst] $slew]
        }
      }
    }
  }
  return $drivers
}
set slew_swaps 0
for {set round 0} {$round < 2} {incr round} {
  set swapped 0
  dict for {name entry} [slew_drivers $slew_target] {
    set inst   [lindex $entry 0]
    set was    [$inst getMaster]
    set master [[ord::get_db] findMaster [faster [$was getName]]]
    if {$master eq "NULL" || [$master getWidth] != [$was getWidth]} {
      continue
    }
    $inst swapMaster $master
    if {[worst max] < 5.0} {
      $inst swapMaster $was
      continue
    }
    incr swapped
  }
  incr slew_swaps $swapped
  set left [slew_drivers $slew_target]
  utl::info FLW 195 [format "ECO slew round %d: %d drivers swapped, %d drivers left above %.0f ps%s, setup %.1f ps" \
    $round $swapped [dict size $left] $slew_target \
    [join [lmap name [lrange [dict keys $left] 0 4] {
      lassign [dict get $left $name] inst slew
      format " (%s %s %.1f ps)" $name [[$inst getMaster] getName] $slew }] ""] [worst max]]
  if {$swapped == 0} {
    break
  }
}

set setup_after [worst max]
set hold_after  [worst min]

set report [open $::env(REPORTS_DIR)/6_eco.rpt w]
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 191 "ECO added instance $name"
  }
  set was [dict get $masters $name]
  if {$was ne $now} {
    if {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster $was] getWidth]} {
      utl::error FLW 192 "ECO changed the footprint of $name"
    }
    puts $report "$name $was -> $now"
    incr swaps
  }
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  utl::error FLW 193 "ECO removed instances"
}
puts $report [format "setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, %d swaps (%d of them for slew above %.0f ps)" \
  $setup_before $setup_after $hold_before $hold_after $swaps $slew_swaps $slew_target]
close $report
utl::info FLW 190 [format "ECO: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, %d swaps" \
  $setup_before $setup_after $hold_before $hold_after $swaps]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
