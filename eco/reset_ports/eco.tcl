# ============================================================================
# eco.tcl
# Reset gates on desc_ready and verdict_valid, on the routed top
# ============================================================================

# The registers behind the two handshake ports clear on the edge after
# rst_n falls, so each port's buffer gets an OA21 ahead of it that ANDs the
# register's value with (rst_sync_n | scan_en), as rtl.patch does in the
# RTL. The gates land on free sites near the port buffers, only their nets
# are routed, every other net stands as fixed metal (the top ECO's route,
# flow/titania_acl/eco_route.tcl), and the result is written as this
# variant's 6_1_fill.odb, from which the flow's final report and GDS steps
# write 6_final.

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

set reset_root [$block findNet rst_sync_n]
if {$reset_root eq "NULL"} {
  utl::error FLW 252 "reset ECO: no net rst_sync_n, the synchronized reset, in the database"
}
set reset_copies [buffered_copies $reset_root]
set scan_root [[$block findBTerm scan_en] getNet]
set scan_copies [buffered_copies $scan_root]
utl::info FLW 253 "reset ECO: [llength $reset_copies] nets carry rst_sync_n, [llength $scan_copies] carry scan_en"

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# LVT, as most cells on the port paths
set master [[ord::get_db] findMaster OA21x2_ASAP7_75t_L]
set added  {}
foreach port {desc_ready verdict_valid} {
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

  lassign [nearest_copy $reset_copies $x $y] reset_net reset_reach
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
  utl::info FLW 255 [format "reset ECO: %s gated ahead of %s, from %s (%.1f um) and %s (%.1f um)" \
    $port [$buffer getName] [$reset_net getName] $reset_reach [$scan_net getName] $scan_reach]
}
phase edited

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
