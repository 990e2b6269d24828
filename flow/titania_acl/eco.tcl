# ============================================================================
# eco.tcl
# Timing repair on the routed top, new nets rerouted
# ============================================================================

# Each sign-off mode is timed at each corner in a session of its own with
# the final SPEF (eco_timing.tcl). The functional session at SS puts BUFx4
# repeaters on data nets near the slew limit and swaps cells on paths that
# miss setup to LVT; every session puts BUFx2 chains ahead of pins that
# miss hold or removal, both aimed 10 ps past zero. The new buffers alone are legalized. Their nets and the
# kept nets that lie on them are routed again while every other net stands
# as fixed metal, and the repaired database replaces 6_1_fill.odb, from
# which the flow's final report and GDS steps write 6_final again.
#
# Results on top-r15 and the release's top-r16 are in the run record "Top
# ECO Stage on the Routed Database". An earlier version of the stage, with
# one session a mode, gave this on top-r13.
# Trial on top-r13, 4 threads: 216 swaps and 158 buffers, 871 nets routed
# in 10 passes (2,521 violations after the first, none after the last),
# 39 minutes. By the stage's own timing, functional setup at SS went from
# -61.4 to -11.0 ps and hold at FF from -19.1 to -5.0 ps, shift hold and
# removal at FF from -28.0 to -5.0 ps. Most of what the repair lost came
# from 52 clock nets routed again (see the placement section).

source $::env(SCRIPTS_DIR)/util.tcl

set here    [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set objects $::env(OBJECTS_DIR)
set started [clock seconds]
set phases  {}

proc phase {name} {
  global phases started
  lappend phases $name [expr {[clock seconds] - $started}]
  utl::info FLW 220 "ECO phase $name at [expr {[clock seconds] - $started}] s"
}

# ----------------------------------------------------------------------------
# Timing and edits, one session for each mode
# ----------------------------------------------------------------------------

set ::env(ECO_REPORT)  $objects/6_eco_timing.tsv
set ::env(ECO_CHANGES) $objects/6_eco_changes.txt
set ::env(ECO_TIGHT)   $objects/6_eco_tight.txt
file delete -force $::env(ECO_REPORT) $::env(ECO_CHANGES) $::env(ECO_TIGHT)

proc timing_session {mode corner label db spef {out ""} {swap 0}} {
  set ::env(ECO_MODE)   $mode
  set ::env(ECO_CORNER) $corner
  set ::env(ECO_LABEL)  $label
  set ::env(ECO_DB)     $db
  set ::env(ECO_SPEF)   $spef
  set ::env(ECO_OUT)    $out
  set ::env(ECO_SWAP)   $swap
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::here/eco_timing.tcl >@ stdout 2>@ stderr
}

# One session for each mode and corner, each editing the last one's
# database. The functional mode at SS goes first: its swaps and buffers are
# held to its own setup, and the setup it leaves bounds every later
# session's buffers. Hold misses at the slow corner come first, since port
# registers spread furthest there: top-r14 read hold -70.5 ps at SS, -51.2 at
# TT and -44.9 at FF on its input ports.
# The stage starts from the flow's own final database and SPEF (6_flow.*,
# which top-final keeps), so that a second run starts afresh rather than
# from its own earlier result in 6_final.
foreach file {6_flow.odb 6_flow.spef} {
  if {![file exists $results/$file]} {
    utl::error FLW 240 "ECO: $results/$file is missing; run make top-final"
  }
}
set db    $results/6_flow.odb
set index 0
foreach {mode corner} {func slow func typical func fast shift slow shift typical shift fast} {
  set out $objects/6_eco_[incr index]_${mode}_$corner.odb
  timing_session $mode $corner [expr {$index == 1 ? "before" : "entry"}] $db $results/6_flow.spef $out \
    [expr {$mode eq "func" && $corner eq "slow"}]
  set db $out
}
file copy -force $db $objects/6_eco_edited.odb
phase timing

# ----------------------------------------------------------------------------
# Edited database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $objects/6_eco_edited.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set added   {}
set swapped {}
set handle [open $::env(ECO_CHANGES)]
foreach line [split [string trim [read $handle]] "\n"] {
  switch [lindex $line 0] {
    added   { lappend added [lindex $line 1] }
    swapped { lappend swapped [lindex $line 1] }
  }
}
close $handle
set new_cells [lmap name $added { $block findInst $name }]
set is_new    [dict create]
foreach name $added {
  dict set is_new $name 1
}

# A swap keeps the footprint and the pins, so a database with swaps alone
# keeps its wires, fill and guides, and is written as it stands. New cells
# are legalized and their nets routed again (eco_route.tcl).
set drc_count   0
set passes      {}
set checks      {}
set other_count 0
set routed_db   ""
if {[llength $new_cells] > 0} {
  source $here/eco_route.tcl
} else {
  utl::info FLW 237 "ECO: no new cells, [llength $swapped] swaps; the routed wires stand"
  phase routed
}

# A net named like an instance makes the netlist unreadable (top-r17)
set clashes [lmap net [$block getNets] {
  expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]}
}]
if {[llength $clashes] > 0} {
  utl::error FLW 230 "ECO: [llength $clashes] nets named like an instance, first [lindex $clashes 0]"
}

# ----------------------------------------------------------------------------
# Timing with the new wires
# ----------------------------------------------------------------------------

# Where the route ended in a later session of its own, its database is
# finished in another (eco_finish.tcl)
if {$routed_db eq ""} {
  write_db $results/6_1_fill.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $objects/6_eco.spef
} else {
  set env(ECO_FINISH_IN)   $routed_db
  set env(ECO_FINISH_OUT)  $results/6_1_fill.odb
  set env(ECO_FINISH_SPEF) $objects/6_eco.spef
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $here/eco_finish.tcl \
                >& $reports/6_eco_finish.log} message]} {
    utl::error FLW 246 "ECO: the finishing session stopped (6_eco_finish.log): $message"
  }
  file delete -force $routed_db
}
foreach mode {func shift} {
  foreach corner {slow typical fast} {
    timing_session $mode $corner after $results/6_1_fill.odb $objects/6_eco.spef
  }
}
phase timed

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set report [open $reports/6_eco.rpt w]
puts $report "# Slack (ps) by pass (before: routed database; entry: after the earlier sessions' edits, on the routed parasitics; after: rerouted and extracted), mode and corner: setup WNS, TNS, ends; hold WNS, TNS, ends"
set handle [open $::env(ECO_REPORT)]
puts -nonewline $report [read $handle]
close $handle
set handle [open $::env(ECO_CHANGES)]
puts -nonewline $report [read $handle]
close $handle
puts $report "router violations by pass [join $passes { }]"
puts $report "checker markers on rerouted nets by attempt (between two nets/on one net): [join $checks { }]; markers on other nets: $other_count"
foreach {name seconds} $phases {
  puts $report "phase $name $seconds s"
}
puts $report [format "%d new cells (hold buffers and slew repeaters), %d swaps, %d router violations, %d s" \
  [llength $added] [llength $swapped] $drc_count [expr {[clock seconds] - $started}]]
close $report
utl::info FLW 225 [format "ECO: %d new cells, %d swaps, %d router violations, %d s" \
  [llength $added] [llength $swapped] $drc_count [expr {[clock seconds] - $started}]]
