# ==============================================================================
# final_checks.tcl
# Final-database targets that sign-off does not measure
# ==============================================================================

# Usage: FINAL_CHECK_LEVEL=partition|top FINAL_CHECK_DB=6_final.odb
#        FINAL_CHECK_SDC=flow.sdc REVISION=a|b openroad -exit scripts/final_checks.tcl
# The partition runs in the flow's environment (make partition-final-check),
# the top on its own with FINAL_CHECK_PARTITION_LIB, the partition's slow
# view. FINAL_CHECK_SPEF defaults to the database's own .spef beside it.
# FINAL_CHECK_LIMITS is a Tcl dict that replaces targets by name.

set level    $::env(FINAL_CHECK_LEVEL)
set db_file  $::env(FINAL_CHECK_DB)
set sdc_file $::env(FINAL_CHECK_SDC)
set revision $::env(REVISION)
if {$level ni {partition top}} {
  error "FINAL_CHECK_LEVEL is '$level', not partition or top"
}
if {$revision ni {a b}} {
  error "REVISION is '$revision', not a or b"
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The partition's register skew is held to 10% of the 1111 ps period. The
# port budgets count from the mean clock arrival at the top's port registers,
# and the chip clocks the parser and the action stage at that mean. A port
# register away from the mean moves its paths against the neighbour by the
# difference, which only the budgets' 30 ps setup uncertainty covers, so
# every port register must lie within 30 ps of the mean.
set port_insertion 30.0

# Utilization in percent, revision a within 2 points of 50, revision b at
# most 56. Widths in um, times in ps.
set targets [dict create \
  utilization_low   [dict get {a 48.0 b 0.0} $revision] \
  utilization_high  [dict get {a 52.0 b 56.0} $revision] \
  slvt_share        32.0 \
  channel_width     10.0 \
  aspect_ratio      [dict get {a 2.07 b 2.13} $revision] \
  aspect_tolerance  0.01 \
  clock_skew        111.0 \
  port_insertion    $port_insertion \
  clock_slew        60.0]

if {[info exists ::env(FINAL_CHECK_LIMITS)]} {
  dict for {name value} $::env(FINAL_CHECK_LIMITS) {
    if {![dict exists $targets $name]} {
      error "FINAL_CHECK_LIMITS names '$name', which is no target"
    }
    dict set targets $name $value
  }
}

set failures 0
proc judge {verdict name figure limit} {
  global failures
  if {$verdict} {
    puts [format "pass %-28s %10s %s" $name $figure $limit]
  } else {
    puts [format "FAIL %-28s %10s %s" $name $figure $limit]
    incr failures
  }
}

proc detail {message} {
  puts "     [string map {\\ {}} $message]"
}

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

if {$level eq "partition"} {
  source $::env(PLATFORM_TCL)
  foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
  }
  read_db $db_file
  set rc_script $::env(PLATFORM_DIR)/setRC.tcl
} else {
  read_db $db_file

  # Only the thresholds that the database holds masters of
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach {vt suffix} {LVT L RVT R SLVT SL} {
    if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_$suffix] eq "NULL"} continue
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      foreach library [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*] {
        read_liberty $library
      }
    }
  }
  read_liberty $::env(FINAL_CHECK_PARTITION_LIB)
  set rc_script $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

puts "final checks of $level revision $revision on $db_file"

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------

# Fill, decap and tap cells carry no function and are no cells of the level.
# Taps still count as placed area for utilization.
set macros  {}
set cells   {}
set taps    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    lappend taps $inst
  } elseif {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } else {
    lappend cells $inst
  }
}

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
if {[llength $cells]} {
  set share [expr {100.0 * $slvt / [llength $cells]}]
  judge [expr {$share <= [dict get $targets slvt_share]}] slvt_share_pct \
    [format %.1f $share] <=[dict get $targets slvt_share]
  detail "$slvt SLVT of [llength $cells] cells, fill, decap and taps excluded"
} else {
  judge 0 slvt_share_pct none <=[dict get $targets slvt_share]
  detail "no standard cell in the database"
}

# ------------------------------------------------------------------------------
# Partition utilization
# ------------------------------------------------------------------------------

# Placed standard cells with taps, plus the memories, over the core area.
if {$level eq "partition"} {
  set used 0.0
  foreach inst [concat $macros $cells $taps] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core        [$block getCoreArea]
  set core_area   [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * $used / $core_area}]
  judge [expr {$utilization >= [dict get $targets utilization_low]
               && $utilization <= [dict get $targets utilization_high]}] \
    utilization_pct [format %.2f $utilization] \
    [dict get $targets utilization_low]..[dict get $targets utilization_high]
  detail [format "%.1f um2 of cells, taps and %d memories in a core of %.1f um2" \
    [expr {$used / $dbu / $dbu}] [llength $macros] [expr {$core_area / $dbu / $dbu}]]
}

# ------------------------------------------------------------------------------
# Top outline, channels, orientation and pin sides
# ------------------------------------------------------------------------------

if {$level eq "top"} {
  set die   [$block getDieArea]
  set die_w [um [$die dx]]
  set die_h [um [$die dy]]

  set aspect [expr {$die_w / $die_h}]
  judge [expr {abs($aspect - [dict get $targets aspect_ratio]) <= [dict get $targets aspect_tolerance]}] \
    aspect_ratio [format %.3f $aspect] \
    [dict get $targets aspect_ratio]+-[dict get $targets aspect_tolerance]
  detail [format "die %.3f x %.3f um" $die_w $die_h]

  # Partitions by row, west to east
  set rows [dict create south {} north {}]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "acl_partition"} continue
    set index [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
    set box   [$inst getBBox]
    dict lappend rows [expr {$index < 4 ? "south" : "north"}] \
      [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $inst]
  }

  # Every gap along a row, including those to the west and east die edges,
  # and the gap between each row and its own die edge. The spine between
  # the rows is no channel.
  set channels  {}
  set misplaced 0
  dict for {row boxes} $rows {
    set boxes [lsort -real -index 0 $boxes]
    if {[llength $boxes] != 4} {
      detail "$row row holds [llength $boxes] partitions, not 4"
      incr misplaced
      continue
    }
    set edge 0.0
    foreach box $boxes {
      lassign $box x_low y_low x_high y_high inst
      lappend channels [list [expr {$x_low - $edge}] "west of [$inst getName]"]
      lappend channels [list [expr {$row eq "south" ? $y_low : $die_h - $y_high}] \
        "between [$inst getName] and the $row edge"]
      set edge $x_high
    }
    lappend channels [list [expr {$die_w - $edge}] "east of the $row row"]
  }
  if {$misplaced || ![llength $channels]} {
    judge 0 channel_width_um none <=[dict get $targets channel_width]
  } else {
    set widths [lsort -real -index 0 $channels]
    lassign [lindex $widths end] widest where
    lassign [lindex $widths 0] narrowest
    judge [expr {$widest <= [dict get $targets channel_width] + 0.001 && $narrowest >= 0.0}] \
      channel_width_um [format %.3f $widest] <=[dict get $targets channel_width]
    detail [format "%d channels from %.3f to %.3f um, widest %s" \
      [llength $channels] $narrowest $widest $where]
    foreach channel $channels {
      lassign $channel width where
      if {$width > [dict get $targets channel_width] + 0.001 || $width < 0.0} {
        detail [format "channel %s is %.3f um" $where $width]
      }
    }
  }

  # South row R0 with pins north, north row MX with pins south
  set wrong {}
  set partitions 0
  dict for {row boxes} $rows {
    set want [dict get {south R0 north MX} $row]
    foreach box $boxes {
      set inst [lindex $box 4]
      incr partitions
      if {[$inst getOrient] ne $want} {
        lappend wrong "[$inst getName] is [$inst getOrient], the $row row is $want"
      }
    }
  }
  if {$partitions != 8} {
    lappend wrong "$partitions acl_partition instances, not 8"
  }
  judge [expr {![llength $wrong]}] partition_orientation [llength $wrong] <=0
  foreach message $wrong {
    detail $message
  }

  # Partition pins on the edge that faces the spine
  set off_edge {}
  dict for {row boxes} $rows {
    foreach box $boxes {
      set inst   [lindex $box 4]
      set ibox   [$inst getBBox]
      set facing [expr {$row eq "south" ? [$ibox yMax] : [$ibox yMin]}]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        if {[$pin_box yMin] != $facing && [$pin_box yMax] != $facing} {
          lappend off_edge "[$inst getName]/[[$iterm getMTerm] getName] is not on the edge facing the spine"
        }
      }
    }
  }
  judge [expr {![llength $off_edge] && $partitions == 8}] partition_pin_side [llength $off_edge] <=0
  foreach message [lrange $off_edge 0 4] {
    detail $message
  }

  # Top ports on the edge of their interface
  set interfaces {
    west  {desc_valid desc_ready desc_data*}
    east  {verdict_valid verdict_ready verdict_data*}
    south {clk rst_n}
    north {scan_en test_mode scan_in* scan_out*}
  }
  set tolerance 0.002
  set off_side  {}
  set ports     0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    set want ""
    dict for {side patterns} $interfaces {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set want $side }
      }
    }
    set sides {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[um [$box xMin]] <= $tolerance}          { lappend sides west }
        if {[um [$box xMax]] >= $die_w - $tolerance} { lappend sides east }
        if {[um [$box yMin]] <= $tolerance}          { lappend sides south }
        if {[um [$box yMax]] >= $die_h - $tolerance} { lappend sides north }
      }
    }
    set sides [lsort -unique $sides]
    if {$want eq "" || $sides ne $want} {
      lappend off_side "port $name lies on '$sides', its interface is '$want'"
    }
  }
  judge [expr {![llength $off_side] && $ports > 0}] port_side [llength $off_side] <=0
  foreach message [lrange $off_side 0 4] {
    detail $message
  }
}

# ------------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------------

# The tree counts as built once no register hangs on the clock port's net
# itself. Before that the clocks stay ideal and no clock figure is measured.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "no connected clk port"
}
set on_port 0
foreach iterm [[$clock_port getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    incr on_port
  }
}
set built [expr {$on_port == 0}]
set ::clock_tree_built $built

read_sdc $sdc_file
source $rc_script
if {$built} {
  set_propagated_clock [all_clocks]
}

# A SPEF named on the command line must exist. The database's own is used
# when the final stage wrote it.
set spef_file [file rootname $db_file].spef
if {[info exists ::env(FINAL_CHECK_SPEF)] && $::env(FINAL_CHECK_SPEF) ne ""} {
  set spef_file $::env(FINAL_CHECK_SPEF)
  if {![file exists $spef_file]} {
    error "FINAL_CHECK_SPEF $spef_file does not exist"
  }
}
if {[file exists $spef_file]} {
  read_spef $spef_file
  puts "parasitics from $spef_file"
} elseif {[regexp {^[56]_} [file tail $db_file]]} {
  estimate_parasitics -global_routing
  puts "parasitics estimated from the global routes"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# ------------------------------------------------------------------------------
# Clock insertion delay and skew
# ------------------------------------------------------------------------------

# The insertion delay of a register is the mean of its early and late clock
# arrival, so the 5% derates do not count as skew. Memories, clock gates and
# partitions are no registers of the level, and the partition's memories are
# clocked ahead of the flops on purpose.
proc insertion_delays {instances} {
  set delays {}
  foreach inst $instances {
    set pin [sta::find_pin [$inst getName]/CLK]
    if {$pin eq "NULL"} {
      error "register [$inst getName] has no CLK pin"
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
      error "no clock arrival at [$inst getName]/CLK"
    }
    lappend delays [list [expr {($late + $early) / 2.0}] [$inst getName]]
  }
  return [lsort -real -index 0 $delays]
}

proc clock_figures {label delays} {
  lassign [lindex $delays 0]   low  low_name
  lassign [lindex $delays end] high high_name
  detail [format "%s: %d registers, insertion delay %.1f to %.1f ps, skew %.1f ps" \
    $label [llength $delays] $low $high [expr {$high - $low}]]
  detail "  earliest $low_name"
  detail "  latest   $high_name"
  return [list $low $high [expr {$high - $low}]]
}

set registers {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  error "no register in the database"
}

# Port registers of the top: the capture registers of the stream inputs and
# the launch registers of the stream outputs
set port_registers {}
if {$level eq "top"} {
  set port_cells [concat \
    [get_fanout -from [get_ports {desc_valid desc_data[*] verdict_ready}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {desc_ready verdict_valid verdict_data[*]}] -startpoints_only -only_cells]]
  set port_insts [lsort -unique [lmap cell $port_cells {sta::sta_to_db_inst $cell}]]
  foreach inst $registers {
    if {$inst in $port_insts} {
      lappend port_registers $inst
    }
  }
  detail "[llength $port_registers] port registers on the descriptor and verdict streams"
}

set skew_limit [dict get $targets clock_skew]
set port_limit [dict get $targets port_insertion]
if {!$built} {
  detail "$on_port registers sit on the clk net itself, so no tree is built and no clock figure is measured"
  if {$level eq "partition"} {
    judge 0 clock_skew_ps unbuilt <=$skew_limit
  } else {
    judge 0 port_insertion_delay_max_ps unbuilt <=mean+$port_limit
  }
} else {
  lassign [clock_figures "$level registers" [insertion_delays $registers]] low high skew
  puts [format "info %-28s %10.1f" insertion_delay_max_ps $high]
  puts [format "info %-28s %10.1f" insertion_delay_min_ps $low]
  if {$level eq "partition"} {
    judge [expr {$skew <= $skew_limit}] clock_skew_ps [format %.1f $skew] <=$skew_limit
  } else {
    # The spine registers that face the partitions are clocked late on
    # purpose, so the skew over all the top's registers is a figure only.
    puts [format "info %-28s %10.1f" clock_skew_ps $skew]
    if {![llength $port_registers]} {
      judge 0 port_insertion_delay_max_ps none <=mean+$port_limit
      detail "no register found on the stream ports"
    } else {
      lassign [clock_figures "port registers" [insertion_delays $port_registers]] \
        port_low port_high port_skew
      puts [format "info %-28s %10.1f" port_insertion_delay_min_ps $port_low]
      puts [format "info %-28s %10.1f" port_skew_ps $port_skew]
      set port_delays [insertion_delays $port_registers]
      set port_mean [expr {[tcl::mathop::+ {*}[lmap delay $port_delays {lindex $delay 0}]] /
                           [llength $port_delays]}]
      set port_bound [expr {$port_mean + $port_limit}]
      puts [format "info %-28s %10.1f" port_insertion_delay_mean_ps $port_mean]
      judge [expr {$port_high <= $port_bound}] port_insertion_delay_max_ps \
        [format %.1f $port_high] <=[format %.1f $port_bound]
      judge [expr {$port_low >= $port_mean - $port_limit}] port_insertion_delay_min_ps \
        [format %.1f $port_low] >=[format %.1f [expr {$port_mean - $port_limit}]]
    }
  }
}

# ------------------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------------------

# The SDC sets no max_transition on clock paths. Every pin of the tree is
# held to 60 ps, the clock-pin limit that sign-off applies to ASAP7 at
# typical, here at SS, the corner that the tree is sized for.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set limit [dict get $targets clock_slew]
if {!$built} {
  judge 0 clock_slew_ps unbuilt <=$limit
} else {
  set clock_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && $net ne [$clock_port getNet]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend clock_pins [pin_name $iterm]
      }
    }
  }
  foreach pin [all_registers -clock_pins] {
    lappend clock_pins [pin_name [sta::sta_to_db_pin $pin]]
  }
  set clock_pins [lsort -unique $clock_pins]

  set worst     0.0
  set worst_pin ""
  set over      {}
  foreach name $clock_pins {
    set slew [get_property [sta::find_pin $name] slew_max]
    if {$slew > $worst} {
      set worst     $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      lappend over [list $slew $name]
    }
  }
  judge [expr {[llength $clock_pins] && ![llength $over]}] clock_slew_ps [format %.1f $worst] <=$limit
  detail [format "%d clock pins, %d over, worst at %s" [llength $clock_pins] [llength $over] $worst_pin]
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    detail [format "%.1f ps at %s" {*}$entry]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "final_checks: $failures failures on $db_file"
  exit 1
}
puts "final_checks: pass on $db_file"
