# ============================================================================
# eco_timing.tcl
# One sign-off mode of the top ECO, timed and repaired
# ============================================================================

# OpenSTA crashes once two modes whose input delays carry a reference pin
# share a session, and with several corners in one session the SDC's
# mean-arrival register is chosen once for all of them, where sign-off
# chooses one for each corner: on top-r13 port paths read some 12 ps apart
# from sign-off's that way. eco.tcl therefore runs this script once for
# each mode and corner (ECO_MODE, ECO_CORNER). With ECO_OUT set it also
# repairs and writes the database, and appends each edit to ECO_CHANGES.
# Threshold swaps for setup are made only where ECO_SWAP is 1, in the
# functional session at the slow corner.

suppress_message STA 1111
suppress_message STA 1212

# The flow's SPEF names the old connections of pins that an earlier round
# moved onto new buffers
suppress_message STA 1651

set mode          $::env(ECO_MODE)
set corner        $::env(ECO_CORNER)
set corner_names  {slow SS typical TT fast FF}

# ----------------------------------------------------------------------------
# Libraries, database, parasitics and constraints
# ----------------------------------------------------------------------------

# The partition's typical view lies beside its slow one
set macro_slow [lmap file $::env(SLOW_LIB_FILES) {
  expr {$file in $::env(WC_NLDM_LIB_FILES) ? [continue] : $file}
}]
set macro_typical [lmap file $macro_slow { regsub {_slow\.lib$} $file _typical.lib }]
set libraries [dict create \
  slow    $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $macro_typical] \
  fast    $::env(FAST_LIB_FILES)]
# The kit's clock gates (ICG*) give their falling arc from CLK the condition
# "(ENA) + (!ENA * SE)". Where shift mode holds SE at 1, the timer takes
# that arc in place of the default one, no rising edge passes the gate, and
# the registers behind it would go untimed, as in flat timing before commit
# cc2bbad. A file with such an arc is read from a copy without the condition.
set condition {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*}
set scene_libraries {}
foreach file [dict get $libraries $corner] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regsub -all $condition $text {\1} text] > 0} {
    set file $::env(OBJECTS_DIR)/eco_[file tail $file]
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $file
  lappend scene_libraries $file
}

read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

read_spef -name routed $::env(ECO_SPEF)
set_mode $mode
define_scene ${mode}_$corner -mode $mode -liberty $scene_libraries -spef routed
set ::clock_tree_built 1
read_sdc -mode $mode $::env(PROJECT_ROOT)/constraints/titania_acl_$mode.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc worst {kind} {
  return [ps [sta::worst_slack_cmd $kind]]
}

# ----------------------------------------------------------------------------
# Slack of each corner, to the log and the ECO report
# ----------------------------------------------------------------------------

proc report_corners {label} {
  set report [open $::env(ECO_REPORT) a]
  foreach scene [get_scenes] {
    set corner [dict get $::corner_names [lindex [split $scene _] end]]
    set line [list $label $::mode $corner]
    foreach kind {max min} {
      set misses [llength [find_timing_paths -scenes $scene -path_delay $kind \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
      set wns [ps [sta::worst_slack_scene [sta::find_scene $scene] $kind]]
      set tns [ps [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $kind]]
      lappend line [format %.1f $wns] [format %.1f $tns] $misses
    }
    puts $report [join $line \t]
    utl::info FLW 210 [format "ECO %s %s %s: setup WNS %s ps TNS %s ps (%s ends), hold WNS %s ps TNS %s ps (%s ends)" \
      {*}$line]
  }
  close $report
}

report_corners $::env(ECO_LABEL)
if {![info exists ::env(ECO_OUT)] || $::env(ECO_OUT) eq ""} {
  exit
}

set changes [open $::env(ECO_CHANGES) a]

# ----------------------------------------------------------------------------
# Slew: repeaters on data nets near the limit at SS
# ----------------------------------------------------------------------------

# The flow repairs slew on estimated parasitics with a 20% margin, and some
# routed nets still come out slower: top-r15 read 6 pins from 325 to 358 ps
# at SS against the SDC's 320 ps, on long nets from weak drivers (a flop's
# QN, an input port). In the slow functional session each data net with a
# load pin above the limit (SLEW_LIMIT) gets a BUFx4 half way from its
# driver to its loads above SLEW_TARGET, and those loads move to it. The
# swaps that follow recover the setup the repeaters cost. Clock nets have
# a section of their own below. Only a net over the limit takes a
# repeater, since every new cell is routed again: on top-b3 the stage put
# repeaters on 20 nets from 290 ps up, two of them over the limit.
set slew_limit  [expr {[info exists ::env(ECO_SLEW_LIMIT)] ? $::env(ECO_SLEW_LIMIT) : 320.0}]
set slew_target [expr {[info exists ::env(ECO_SLEW_TARGET)] ? $::env(ECO_SLEW_TARGET) : 290.0}]
set slew_cell   BUFx4_ASAP7_75t_R
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
# A cell that drives a clock net belongs to the tree
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set repeaters 0
set driver_swaps 0

# Swaps the driver of a net whose loads are over the slew limit from RVT to
# LVT, and keeps the swap if every load then meets the limit
proc eco_swap_driver {driver loads} {
  set inst [$driver getInst]
  set was  [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $was] || [on_clock $inst]} {
    return 0
  }
  set master [[ord::get_db] findMaster [string range $was 0 end-1]L]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  set worst 0.0
  foreach load $loads {
    set iterm [lindex $load 0]
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > $::slew_limit} {
    $inst swapMaster [[ord::get_db] findMaster $was]
    return 0
  }
  puts $::changes "swapped [$inst getName] $was [$master getName]"
  incr ::driver_swaps
  return 1
}
if {[info exists ::env(ECO_SWAP)] && $::env(ECO_SWAP) eq "1"} {
  set slow_nets [dict create]
  foreach net [$block getNets] {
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
      if {$slew ne "" && $slew > $slew_target} {
        dict lappend slow_nets [$net getName] [list $iterm $slew]
      }
    }
  }
  dict for {name loads} $slow_nets {
    if {[tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]] <= $slew_limit} {
      continue
    }
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    # A faster threshold at the driver first, which keeps the wires; the
    # repeater only where that leaves a load over the limit
    if {$driver ne "NULL" && [eco_swap_driver $driver $loads]} {
      continue
    }
    if {$driver ne "NULL"} {
      lassign [centre [$driver getBBox]] from_x from_y
    } elseif {[llength [$net getBTerms]]} {
      lassign [centre [[lindex [$net getBTerms] 0] getBBox]] from_x from_y
    } else {
      continue
    }
    set to_x 0.0
    set to_y 0.0
    foreach load $loads {
      lassign [centre [[lindex $load 0] getBBox]] x y
      set to_x [expr {$to_x + $x / [llength $loads]}]
      set to_y [expr {$to_y + $y / [llength $loads]}]
    }
    set x [expr {($from_x + $to_x) / 2.0 / $dbu}]
    set y [expr {($from_y + $to_y) / 2.0 / $dbu}]
    set pins [lmap load $loads {
      set iterm [lindex $load 0]
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    set worst_load [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]
    insert_buffer -buffer_cell $slew_cell -load_pins $pins -location [list $x $y] \
      -buffer_name eco_slew_ -net_name eco_slew_net_
    set buffer [[[[[lindex $loads 0 0] getNet] getFirstOutput] getInst] getName]
    puts $changes "added $buffer $slew_cell [format {%s (%d loads, %.1f ps)} $name [llength $loads] $worst_load]"
    incr repeaters
  }
  utl::info FLW 216 [format "ECO %s %s: %d drivers swapped and %d repeaters on nets above %.1f ps of slew, setup %.1f ps" \
    $mode $corner $driver_swaps $repeaters $slew_limit [worst max]]
}

# ----------------------------------------------------------------------------
# Slew: clock nets over the clock-pin limit at SS
# ----------------------------------------------------------------------------

# The tree stage sizes the tree on its own wire estimate (pre_cts.tcl), and
# a leaf net that the router takes the long way round comes out slower: on
# top-r19 and top-r20 one leaf net of 58 um was routed over 132 um with 55
# vias, and its farthest pin read 63.2 ps at SS against the 60 ps that the
# own final check holds every clock-tree pin to (record "Second Release Runs
# of Both Revisions", section 5). In the slow functional session each clock
# net with a load over CLOCK_SLEW_LIMIT gets a BUFx8 half way from its
# driver to the centre of its loads over CLOCK_SLEW_TARGET, and those loads
# move to it, as the tree stage's own slew repair does on its estimate
# (clock_repair.tcl). Only such a net is touched, since the leaf nets of the
# new buffer and of its driver are routed again.
# The centre of the free site nearest to x, y (database units) within reach
# for a cell of the given width, in um, or an empty string: a row's sites
# that no cell but fill occupies, one site to each side included, and that
# no M1 or M2 wire crosses within 0.1 um (the margin that eco_route.tcl
# releases a kept net at)
proc eco_free_site {x y width reach} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set margin [expr {$dbu / 10}]
  set x      [expr {round($x)}]
  set y      [expr {round($y)}]
  set reach  [expr {round($reach)}]
  set width  [expr {round($width)}]
  set x0 [expr {$x - $reach}]
  set y0 [expr {$y - $reach}]
  set x1 [expr {$x + $reach}]
  set y1 [expr {$y + $reach}]
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set shape    [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via   [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} {
          continue
        }
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          lappend taken [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
      }
    }
  }
  set best ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    set site  [[$row getSite] getWidth]
    set first [expr {max([$box xMin], $x0 - ($x0 - [$box xMin]) % $site)}]
    for {set sx $first} {$sx + $width <= min([$box xMax], $x1)} {incr sx $site} {
      set distance [expr {abs($sx + $width / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
      if {$distance >= $best_distance} {
        continue
      }
      set a [expr {$sx - $site}]
      set c [expr {$sx + $width + $site}]
      set free 1
      foreach other $taken {
        lassign $other p q r t
        if {$p < $c && $r > $a && $q < [$box yMax] && $t > [$box yMin]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best_distance $distance
        set best [list [expr {($sx + $width / 2.0) / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
  }
  return $best
}

set clock_slew_limit  [expr {[info exists ::env(ECO_CLOCK_SLEW_LIMIT)] ? $::env(ECO_CLOCK_SLEW_LIMIT) : 60.0}]
set clock_slew_target [expr {[info exists ::env(ECO_CLOCK_SLEW_TARGET)] ? $::env(ECO_CLOCK_SLEW_TARGET) : 50.0}]
set clock_slew_cell   BUFx8_ASAP7_75t_L
set clock_buffers     0
if {[info exists ::env(ECO_SWAP)] && $::env(ECO_SWAP) eq "1"} {
  set slow_clocks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set worst_load 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        continue
      }
      set worst_load [expr {max($worst_load, $slew)}]
      if {$slew > $clock_slew_target} {
        lappend loads [list $iterm $pin $slew]
      }
    }
    if {$worst_load > $clock_slew_limit} {
      lappend slow_clocks [list $net $driver $loads $worst_load]
    }
  }
  set clock_skipped 0
  foreach entry $slow_clocks {
    lassign $entry net driver loads worst_load
    lassign [centre [$driver getBBox]] from_x from_y
    set to_x 0.0
    set to_y 0.0
    foreach load $loads {
      lassign [centre [[lindex $load 0] getBBox]] x y
      set to_x [expr {$to_x + $x / [llength $loads]}]
      set to_y [expr {$to_y + $y / [llength $loads]}]
    }
    set name [$net getName]
    # On a free site only: on trial eco-t11 the buffer, legalized off the
    # routed metal that the ECO route blocks, moved 20.4 um and still landed
    # on the metal of 9 kept nets, whose route again left 7 markers.
    set site [eco_free_site [expr {($from_x + $to_x) / 2.0}] [expr {($from_y + $to_y) / 2.0}] \
      [[[ord::get_db] findMaster $clock_slew_cell] getWidth] [expr {15 * $dbu}]]
    if {$site eq ""} {
      puts $changes "left $name clock slew [format %.1f $worst_load] ps: no free site within 15 um"
      utl::warn FLW 218 [format "ECO clock net %s at %.1f ps left: no free site within 15 um" $name $worst_load]
      incr clock_skipped
      continue
    }
    lassign $site x y
    insert_buffer -buffer_cell $clock_slew_cell -load_pins [lmap load $loads {lindex $load 1}] \
      -location [list $x $y] -buffer_name eco_clock_slew_ -net_name eco_clock_slew_net_
    set buffer [[[[[lindex $loads 0 0] getNet] getFirstOutput] getInst] getName]
    # The new net is a clock net like the one that it leaves
    [[lindex $loads 0 0] getNet] setSigType CLOCK
    puts $changes "added $buffer $clock_slew_cell [format {%s (%d loads, %.1f ps)} $name [llength $loads] $worst_load]"
    incr clock_buffers
  }
  utl::info FLW 217 [format "ECO %s %s: %d buffers on clock nets above %.1f ps of slew, %d such nets left" \
    $mode $corner $clock_buffers $clock_slew_limit $clock_skipped]
}

# ----------------------------------------------------------------------------
# Setup: threshold swaps on failing paths
# ----------------------------------------------------------------------------

# Swapping RVT for LVT keeps the footprint and the pins, so the cell's wires
# stand. Clock tree cells are left alone, since a faster tree shifts every
# register behind it. Swaps start only where setup misses (below 0 ps), and
# then take every path below SETUP_TARGET, which leaves room for the
# difference between the flow's parasitics and sign-off's extraction.
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 10.0}]

proc faster {master} {
  if {[string match *_ASAP7_75t_R $master]} {
    return [string range $master 0 end-1]L
  }
  return ""
}

set swaps 0
set swap_rounds [expr {[info exists ::env(ECO_SWAP)] && $::env(ECO_SWAP) eq "1" ? 4 : 0}]
for {set round 0} {$round < $swap_rounds && [worst max] < ($round == 0 ? 0.0 : $setup_target)} {incr round} {
  set targets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 3 -slack_max $setup_target] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [on_clock $inst]} {
        continue
      }
      dict set targets [$inst getName] $inst
    }
  }
  set swapped 0
  dict for {name inst} $targets {
    set was    [[$inst getMaster] getName]
    set master [[ord::get_db] findMaster [faster $was]]
    if {$master ne "NULL" && [$master getWidth] == [[$inst getMaster] getWidth]} {
      $inst swapMaster $master
      puts $changes "swapped $name $was [$master getName]"
      incr swapped
    }
  }
  incr swaps $swapped
  utl::info FLW 211 [format "ECO %s setup round %d: %d cells swapped, setup %.1f ps, hold %.1f ps" \
    $mode $round $swapped [worst max] [worst min]]
  if {$swapped == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Hold: delay buffers ahead of failing pins
# ----------------------------------------------------------------------------

# A BUFx2 adds about 12 ps at FF and 25 ps at SS. A pin takes one only where
# its setup keeps SETUP_ROOM after it. Only pins that miss hold or removal
# (below 0 ps) take buffers, each until it reaches HOLD_TARGET, which allows
# for the extraction difference too: every new cell is routed again, and on
# top-b3 two of the stage's 14 hold buffers went to pins that met hold
# already (at 8.1 ps, FF), the other 12 to the two synchronizer stages'
# RESETN pins that missed removal. Each further round puts another buffer ahead of the same
# pin, so a chain grows where one is not enough.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 10.0}]
set setup_room  40.0
set hold_cell   BUFx2_ASAP7_75t_R
set buffer_ss   30.0

# Setup of the functional mode at SS, at pins where it is tight. The
# functional session at the slow corner writes it after its swaps, and every
# later session reads it, since its own setup is another corner's or the
# 10 ns shift cycle's. Each buffer spends BUFFER_SS of it, and each session
# writes the list back with what its buffers spent.
set slow_func [expr {$mode eq "func" && $corner eq "slow"}]
proc write_tight {} {
  set handle [open $::env(ECO_TIGHT) w]
  dict for {name slack} $::tight {
    puts $handle [list $name [format %.1f $slack]]
  }
  close $handle
}
set tight [dict create]
if {$slow_func} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 500.0] {
    dict set tight [get_full_name [$path_end pin]] [ps [$path_end slack]]
  }
  write_tight
} elseif {[file exists $::env(ECO_TIGHT)]} {
  set handle [open $::env(ECO_TIGHT)]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] == 2} {
      dict set tight {*}$line
    }
  }
  close $handle
} else {
  utl::error FLW 215 "ECO $mode $corner: no functional setup list at $::env(ECO_TIGHT)"
}

set buffers 0
set left    [dict create]
set missed  [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
  dict set missed [get_full_name [$path_end pin]] 1
}

for {set round 0} {$round < 6 && [dict size $missed] > 0 && [worst min] < $hold_target} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $hold_target] {
    set name [get_full_name [$path_end pin]]
    if {[dict exists $missed $name]} {
      lappend pins $name
    }
  }
  set added 0
  foreach name [lsort -unique $pins] {
    set pin   [get_pins -quiet $name]
    if {$pin eq ""} {
      dict set left $name "a port"
      continue
    }
    # Off the slow functional session, a pin missing from the list has
    # 500 ps or more of setup at SS
    set setup [expr {$slow_func ? [get_property $pin slack_max] : 500.0}]
    if {[dict exists $tight $name]} {
      set setup [expr {min($setup, [dict get $tight $name])}]
    }
    if {$setup < $setup_room} {
      dict set left $name [format "setup slack %.1f ps" $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    set box   [$iterm getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[[$inst getMaster] isBlock]} {
      # Beside the partition's pin edge, in the spine: north for the south
      # row (R0), south for the mirrored north row (MX)
      set y [expr {[$inst getOrient] eq "R0" ? $y + 1.0 : $y - 1.0}]
    }
    # The tool appends a serial number to both names. With one prefix for
    # both, buffers took the names of nets made before them (top-r17: 121),
    # and the netlist could not be read. Each session has its own prefixes.
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list $x $y] \
      -buffer_name eco_hold_${mode}_${corner}_ -net_name eco_hold_net_${mode}_${corner}_
    set buffer [[[[$iterm getNet] getFirstOutput] getInst] getName]
    puts $changes "added $buffer $hold_cell $name"
    if {!$slow_func} {
      dict set tight $name [expr {[dict exists $tight $name] ? [dict get $tight $name] - $buffer_ss
                                                               : 500.0 - $buffer_ss}]
    }
    dict unset left $name
    incr added
  }
  incr buffers $added
  utl::info FLW 212 [format "ECO %s %s hold round %d: %d buffers, hold %.1f ps, setup %.1f ps" \
    $mode $corner $round $added [worst min] [worst max]]
  if {$added == 0} {
    break
  }
}

dict for {name reason} $left {
  puts $changes "left $name $reason"
  utl::warn FLW 213 "ECO $mode $corner hold left at $name: $reason"
}
close $changes

# Setup where it is tight, for the next session: read again at SS after the
# slow functional session's buffers, updated by the others' spending
if {$slow_func} {
  set tight [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 500.0] {
    dict set tight [get_full_name [$path_end pin]] [ps [$path_end slack]]
  }
}
write_tight

utl::info FLW 214 [format "ECO %s %s: %d swaps, %d hold buffers, setup %.1f ps, hold %.1f ps (new nets without parasitics)" \
  $mode $corner $swaps $buffers [worst max] [worst min]]
write_db $::env(ECO_OUT)
