# ============================================================================
# eco.tcl
# Reset gates on desc_ready and verdict_valid, on the routed top
# ============================================================================

# The registers behind the two handshake ports clear on the edge after
# rst_n falls, so each port's buffer gets an OA21 ahead of it that ANDs the
# register's value with (rst_n synchronized | scan_en), as rtl.patch does in
# the RTL. The main synchronizer sits at the spine centre, over 400 um from
# either port, and its output reached the ports' gates about 320 ps past
# their budget on trial eco-t18, so each port gets a copy of the
# synchronizer beside its pin (u_ready_reset and u_valid_reset in the
# patched RTL), clocked from the port register's leaf net. rst_n reaches
# each copy through a chain of repeaters, and test_mode and scan_en from
# their nearest buffered copies. The new cells alone are legalized, their
# nets are routed with every other net held as fixed metal (the top ECO's
# route, flow/titania_acl/eco_route.tcl), and the database is written as
# this variant's 6_1_fill.odb, from which the flow's final report and GDS
# steps write 6_final.

source $::env(SCRIPTS_DIR)/util.tcl

set here    $::env(PROJECT_ROOT)/flow/titania_acl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set objects $::env(OBJECTS_DIR)
set started [clock seconds]
set phases  {}

proc phase {name} {
  global phases started
  lappend phases $name [expr {[clock seconds] - $started}]
  utl::info FLW 250 "reset ECO phase $name at [expr {[clock seconds] - $started}] s"
}

if {![file exists $::env(ECO_START_DB)]} {
  utl::error FLW 251 "reset ECO: $::env(ECO_START_DB) is missing; run make top-eco"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Gate inputs
# ----------------------------------------------------------------------------

# A net and every net below it through buffers, which carry its value
proc buffered_copies {root} {
  set copies [list $root]
  set queue  [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set copy [$output getNet]
        if {[$output isOutputSignal] && $copy ne "NULL" && $copy ni $copies} {
          lappend copies $copy
          lappend queue $copy
        }
      }
    }
  }
  return $copies
}

# The copy with a cell pin nearest to x y, and that distance in um
proc nearest_copy {copies x y} {
  set best     NULL
  set distance 1e30
  foreach net $copies {
    foreach iterm [$net getITerms] {
      set box   [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set reach [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($::dbu)}]
      if {$reach < $distance} {
        set distance $reach
        set best     $net
      }
    }
  }
  return [list $best $distance]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The main synchronizer's cells: its two flops by name, and everything
# between them and rst_sync_n, which the flow renames as it buffers it and
# which is found as the data input of the partitions' reset register (one
# flop after synthesis), followed up through buffers. The search backward
# stops at the clock, at rst_n and at the buffered copies of test_mode.
set reset_register NULL
foreach inst [$block getInsts] {
  if {[string match {partition_rst_n*} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    set reset_register $inst
    break
  }
}
if {$reset_register eq "NULL"} {
  utl::error FLW 252 "reset ECO: no register partition_rst_n, whose data input is rst_sync_n"
}
set reset_root [[$reset_register findITerm D] getNet]
set driver     [net_driver $reset_root]
while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
  set reset_root [[$driver findITerm A] getNet]
  set driver     [net_driver $reset_root]
}
utl::info FLW 258 "reset ECO: rst_sync_n is [$reset_root getName], from [$driver getName] ([[$driver getMaster] getName])"

set rst_copies  [buffered_copies [[$block findBTerm rst_n] getNet]]
set test_copies [buffered_copies [[$block findBTerm test_mode] getNet]]
set scan_copies [buffered_copies [[$block findBTerm scan_en] getNet]]

set cluster [list $driver]
set queue   [list $driver]
while {[llength $queue] > 0} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK RESETN}
        || $net in $rst_copies || $net in $test_copies} {
      continue
    }
    set source [net_driver $net]
    if {$source ne "NULL" && $source ni $cluster} {
      lappend cluster $source
      lappend queue $source
    }
  }
}
set flops [lmap inst $cluster { expr {[[$inst getMaster] isSequential] ? [$inst getName] : [continue]} }]
if {[llength $flops] != 2 || [llength [lsearch -all $flops {u_sync_reset*}]] != 2} {
  utl::error FLW 259 "reset ECO: the synchronizer's search found the flops {$flops}, not its two stages"
}
utl::info FLW 253 "reset ECO: the synchronizer has [llength $cluster] cells; [llength $rst_copies] nets carry rst_n, [llength $test_copies] test_mode and [llength $scan_copies] scan_en"

# The flop whose value reaches a net through inverters and buffers
proc source_register {net} {
  set driver [net_driver $net]
  while {$driver ne "NULL" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $driver
}

# ----------------------------------------------------------------------------
# Gates and synchronizer copies
# ----------------------------------------------------------------------------

# Repeaters on rst_n every 80 um, so that its slew stays well inside the
# limit over the 400 um to each end
set repeater [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set step     [expr {80 * $dbu}]

# LVT, as most cells on the port paths
set master [[ord::get_db] findMaster OA21x2_ASAP7_75t_L]
set added  {}
foreach {port prefix} {desc_ready u_ready_reset verdict_valid u_valid_reset} {
  set port_net [[$block findBTerm $port] getNet]
  set buffer NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 254 "reset ECO: $port is not driven by a buffer"
  }
  set buffer_input [$buffer findITerm A]
  set held_net     [$buffer_input getNet]
  lassign [$buffer getLocation] x y
  set register [source_register $held_net]
  if {$register eq "NULL" || ![[$register getMaster] isSequential]} {
    utl::error FLW 260 "reset ECO: no register found behind $port"
  }
  set clock_net [[$register findITerm CLK] getNet]

  # rst_n to the copy, from the net that clears the main synchronizer at the
  # spine centre, first along the spine and then to the port
  set main_flop  [$block findInst [lindex $flops 0]]
  set rst_source [[$main_flop findITerm RESETN] getNet]
  lassign [$main_flop getLocation] x0 y0
  set distance [expr {abs($x - $x0) + abs($y - $y0)}]
  set count    [expr {max(1, int(ceil(double($distance) / $step)) - 1)}]
  set rst_net  $rst_source
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $distance / ($count + 1)}]
    set horizontal [expr {abs($x - $x0)}]
    if {$along <= $horizontal} {
      set px [expr {$x0 + ($x > $x0 ? $along : -$along)}]
      set py $y0
    } else {
      set px $x
      set py [expr {$y0 + ($y > $y0 ? 1 : -1) * ($along - $horizontal)}]
    }
    set name  ${prefix}_rst_n_repeater_$index
    set cell  [odb::dbInst_create $block $repeater $name]
    set out   [odb::dbNet_create $block ${prefix}_rst_n_$index]
    [$cell findITerm A] connect $rst_net
    [$cell findITerm Y] connect $out
    $cell setLocation [expr {int($px)}] [expr {int($py)}]
    $cell setPlacementStatus PLACED
    lappend added $name
    set rst_net $out
  }

  # The synchronizer's cells again, under the copy's names, with its nets
  # inside mapped to new nets, rst_n, test_mode and the clock taken here
  set test_net [lindex [nearest_copy $test_copies $x $y] 0]
  set net_map  [dict create]
  foreach inst $cluster {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set name [$net getName]
        set copy [expr {[string first u_sync_reset $name] >= 0 ? [string map [list u_sync_reset $prefix] $name] : "${prefix}_$name"}]
        dict set net_map $name [odb::dbNet_create $block $copy]
      }
    }
  }
  foreach inst $cluster {
    set name [$inst getName]
    set copy [expr {[string first u_sync_reset $name] >= 0 ? [string map [list u_sync_reset $prefix] $name] : "${prefix}_$name"}]
    set clone [odb::dbInst_create $block [$inst getMaster] $copy]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$clone findITerm [[$iterm getMTerm] getName]]
      if {[dict exists $net_map [$net getName]]} {
        $pin connect [dict get $net_map [$net getName]]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        $pin connect $clock_net
      } elseif {$net in $rst_copies} {
        $pin connect $rst_net
      } elseif {$net in $test_copies} {
        $pin connect $test_net
      } else {
        utl::error FLW 261 "reset ECO: [$inst getName] pin [[$iterm getMTerm] getName] on [$net getName] has no copy"
      }
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend added $copy
  }
  set reset_net [dict get $net_map [$reset_root getName]]
  lassign [nearest_copy $scan_copies $x $y] scan_net scan_reach

  set gate  [odb::dbInst_create $block $master ${port}_reset_gate]
  set gated [odb::dbNet_create $block ${port}_reset_gated]
  $buffer_input disconnect
  $buffer_input connect $gated
  [$gate findITerm Y]  connect $gated
  [$gate findITerm B]  connect $held_net
  [$gate findITerm A1] connect $reset_net
  [$gate findITerm A2] connect $scan_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend added [$gate getName]
  utl::info FLW 255 [format "reset ECO: %s gated ahead of %s by %s, clocked from %s (%s), %d rst_n repeaters over %.1f um, scan_en from %s (%.1f um)" \
    $port [$buffer getName] $prefix [$clock_net getName] [$register getName] $count [expr {$distance / double($dbu)}] \
    [$scan_net getName] $scan_reach]
}
phase edited

# A net named like an instance makes the netlist unreadable (top-r17)
foreach inst [lmap name $added { $block findInst $name }] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$block findInst [$net getName]] ne "NULL"} {
      utl::error FLW 262 "reset ECO: net [$net getName] is named like an instance"
    }
  }
}

# ----------------------------------------------------------------------------
# Placement and route
# ----------------------------------------------------------------------------

set swapped   {}
set new_cells [lmap name $added { $block findInst $name }]
set is_new    [dict create]
foreach name $added {
  dict set is_new $name 1
}
set drc_count   0
set passes      {}
set checks      {}
set other_count 0
set routed_db   ""
source $here/eco_route.tcl

# Where the route ended in a later session of its own, its database is
# finished in another, as in the top ECO
set spef $objects/6_eco_reset.spef
if {$routed_db eq ""} {
  write_db $results/6_1_fill.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
} else {
  set env(ECO_FINISH_IN)   $routed_db
  set env(ECO_FINISH_OUT)  $results/6_1_fill.odb
  set env(ECO_FINISH_SPEF) $spef
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $here/eco_finish.tcl \
                >& $reports/6_eco_reset_finish.log} message]} {
    utl::error FLW 256 "reset ECO: the finishing session stopped (6_eco_reset_finish.log): $message"
  }
  file delete -force $routed_db
}

# ----------------------------------------------------------------------------
# Timing with the new wires
# ----------------------------------------------------------------------------

# One session for each mode and corner, as in the top ECO (eco_timing.tcl),
# reporting only
set ::env(ECO_REPORT)  $objects/6_eco_reset_timing.tsv
set ::env(ECO_CHANGES) $objects/6_eco_reset_changes.txt
set ::env(ECO_TIGHT)   $objects/6_eco_reset_tight.txt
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
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $here/eco_timing.tcl >@ stdout 2>@ stderr
  }
}
phase timed

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set report [open $reports/6_eco_reset.rpt w]
puts $report "# Slack (ps) after the route, by mode and corner: setup WNS, TNS, ends; hold WNS, TNS, ends"
set handle [open $::env(ECO_REPORT)]
puts -nonewline $report [read $handle]
close $handle
foreach name $added {
  set inst [$block findInst $name]
  puts $report [format "added %s %s at %.3f %.3f" $name [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] { expr {$value / double($dbu)} }]]
}
puts $report "router violations by pass [join $passes { }]"
puts $report "checker markers on rerouted nets by attempt (between two nets/on one net): [join $checks { }]; markers on other nets: $other_count"
foreach {name seconds} $phases {
  puts $report "phase $name $seconds s"
}
close $report
utl::info FLW 257 [format "reset ECO: %d gates, %d router violations, %d s" \
  [llength $added] $drc_count [expr {[clock seconds] - $started}]]
