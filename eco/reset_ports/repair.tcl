# ============================================================================
# repair.tcl
# The reset-gate ECO's last markers, routed again with both of their nets
# ============================================================================

# The reset-gate ECO (eco.tcl) routes its own nets with every other net held
# as fixed metal, and the router keeps the corner, end-of-line and
# pin-access rules against such metal only in part (flow/titania_acl/
# eco_route.tcl). On the release runs at 2ed79df it left markers that
# sign-off's routing check counted, each between a net of the ECO and a held
# neighbour at a pin of a cell: on revision a a short on M2 between the
# clock net of the synchronizer copy and a hold buffer's net beside a port
# register's clock pin, on revision b a corner spacing and three
# end-of-line keep-outs on M2 between the gated register's net and two
# neighbours at pins of the same two cells. Widening the held neighbour
# (the ECO's later attempts) left the same markers, or the router's own
# short, four times on each.
#
# This stage starts from the ECO's finished database. The router's checker
# (drt::check_drc, in a session of its own) reads it, and each marker
# between two signal nets of which one is a net of the ECO (a net on a cell
# that the ECO added, listed in its report) releases every net that it
# names. The released nets lose their wires and are routed together on
# their guides, with every other net held (eco_reroute.tcl), so that the
# router keeps all of its rules between them. The checker reads the result.
# A marker left between a net routed here and a held net on M1 or M2, where
# the cells' pins are reached, releases the held net as well. One on M3 or
# above is a wire of that route against held metal, whose corner rule the
# router does not keep: its routed nets are routed again from the result,
# with the held net's wires beside the place held wider (eco_drt.tcl), the
# places adding up. The route is made again from the result up to
# ECO_REPAIR_ATTEMPTS times. (Releasing every held net, ad2bfb7 moved the
# one marker left to the next held neighbour, a corner spacing on M3, in
# each attempt on both revisions; widening every held net, ee7153b turned
# two corner spacings at pins on M2 into 2 router shorts and 8 markers on
# revision b. Widening on M3 cleared revision a's last marker.) The result is finished as the
# ECO's is (eco_finish.tcl), timed in each mode and corner for the report
# (eco_timing.tcl), and written as this variant's 6_1_fill.odb, from which
# the flow's final report and GDS steps write 6_final. Markers on one net
# alone are counted, not acted on: the checker sets many that sign-off's
# routing check does not count (9 on revision a's ECO nets at 2ed79df, none
# of them counted). Sign-off's routing and drc checks judge the result.

source $::env(SCRIPTS_DIR)/util.tcl

set here     $::env(PROJECT_ROOT)/flow/titania_acl
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set objects  $::env(OBJECTS_DIR)
set openroad $::env(OPENROAD_EXE)
set started  [clock seconds]
set attempts [expr {[info exists ::env(ECO_REPAIR_ATTEMPTS)] ? $::env(ECO_REPAIR_ATTEMPTS) : 4}]

foreach name {ECO_REPAIR_START_DB ECO_REPAIR_ADDED} {
  if {![file exists $::env($name)]} {
    utl::error FLW 270 "ECO repair: $::env($name) ($name) is missing; run make eco-reset"
  }
}
read_db $::env(ECO_REPAIR_START_DB)
set block [ord::get_db_block]
source $here/eco_drt.tcl

# ----------------------------------------------------------------------------
# Nets of the ECO
# ----------------------------------------------------------------------------

# The cells that the ECO added, from the lines "added NAME MASTER at X Y" of
# its report, and the signal nets on their pins
set handle [open $::env(ECO_REPAIR_ADDED)]
set added [lmap {- name} [regexp -all -inline -line {^added (\S+) \S+ at } [read $handle]] { set name }]
close $handle
if {[llength $added] == 0} {
  utl::error FLW 271 "ECO repair: $::env(ECO_REPAIR_ADDED) lists no added cell"
}
set eco_nets [dict create]
foreach name $added {
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 272 "ECO repair: no cell $name, which the ECO's report lists"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set eco_nets [$net getName] 1
    }
  }
}
utl::info FLW 273 "ECO repair: [llength $added] cells of the ECO on [dict size $eco_nets] signal nets"

# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------

# The router's checker on a database file, in a session of its own (in the
# session that routed, it keeps the router's view of the held nets)
proc run_check {db_file check_file log_file} {
  file delete -force $check_file
  set script [file rootname $check_file].tcl
  set handle [open $script w]
  puts $handle [list read_db $db_file]
  puts $handle [list drt::check_drc -output_file $check_file]
  close $handle
  if {[catch {exec $::openroad -exit -no_init -threads $::env(NUM_CORES) $script >& $log_file} message]} {
    utl::error FLW 274 "ECO repair: the router's checker stopped ($log_file): $message"
  }
  if {![file exists $check_file]} {
    utl::error FLW 275 "ECO repair: the router's checker wrote no report ($log_file)"
  }
}

# The markers of a checker or router report, each as {type layer x0 y0 x1
# y1 nets}, nets the signal nets that it names. Every marker has a type
# line, a source line and a box line; a report with a type line that the
# three do not follow stops the stage.
proc read_markers {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set types [regexp -all {violation type:} $text]
  set found [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $text]
  if {[llength $found] != 8 * $types} {
    utl::error FLW 276 "ECO repair: $file has $types markers, of which [expr {[llength $found] / 8}] could be read"
  }
  set markers {}
  foreach {- type sources x0 y0 x1 y1 layer} $found {
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [eco_find_net $::block $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
    lappend markers [list $type $layer $x0 $y0 $x1 $y1 $nets]
  }
  return $markers
}

# The markers between two nets of which one is a net of the ECO or a net
# routed here, and the count of those on one such net alone
proc marked {markers routed} {
  set pairs  {}
  set single 0
  foreach marker $markers {
    set nets [lindex $marker 6]
    set mine 0
    foreach name $nets {
      if {[dict exists $::eco_nets $name] || [dict exists $routed $name]} {
        set mine 1
      }
    }
    if {!$mine} {
      continue
    }
    if {[llength $nets] >= 2} {
      lappend pairs $marker
    } else {
      incr single
    }
  }
  return [list $pairs $single]
}

proc write_names {file names} {
  set handle [open $file w]
  puts $handle [join $names "\n"]
  close $handle
}

proc describe {marker} {
  lassign $marker type layer x0 y0 x1 y1 nets
  return "$type on $layer at $x0 $y0 between [join $nets { and }]"
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

set check_file $reports/6_eco_repair_check.rpt
run_check $::env(ECO_REPAIR_START_DB) $check_file $reports/6_eco_repair_check.log
set routed [dict create]
lassign [marked [read_markers $check_file] $routed] pairs single
set log [list [list start [llength $pairs] $single 0 {}]]
utl::info FLW 277 "ECO repair: the ECO's database has [llength $pairs] checker markers between two nets on its nets and $single on one net"
foreach marker $pairs {
  utl::info FLW 278 "ECO repair: [describe $marker]"
}

set current  $::env(ECO_REPAIR_START_DB)
set passes   {}
set router   0
set places   {}
for {set attempt 1} {$attempt <= $attempts && [llength $pairs] > 0} {incr attempt} {
  # Nets to route: every net of a marker that names no net routed here yet,
  # or that lies on M1 or M2, where the cells' pins are reached; of the
  # others, the nets routed here and those of the ECO, with each held net
  # that they name held wider at the marker's place. Which nets were routed
  # here counts from before this attempt, so that the markers' order does
  # not matter (with the count running, 267adbb released revision b's first
  # markers only in part).
  set before $routed
  set route  [dict create]
  foreach marker $pairs {
    lassign $marker - layer x0 y0 x1 y1 nets
    set again 0
    foreach name $nets {
      if {[dict exists $before $name]} {
        set again 1
      }
    }
    set at_pin [expr {$layer in {M1 M2}}]
    foreach name $nets {
      if {!$again || $at_pin || [dict exists $before $name] || [dict exists $eco_nets $name]} {
        dict set route $name 1
        dict set routed $name 1
      } else {
        set place [list $name $layer $x0 $y0 $x1 $y1]
        if {$place ni $places} {
          lappend places $place
        }
      }
    }
  }
  set route_db $objects/6_eco_repair_$attempt.odb
  set env(ECO_REROUTE_IN)     $current
  set env(ECO_REROUTE_OUT)    $route_db
  set env(ECO_REROUTE_NETS)   $objects/6_eco_repair_${attempt}_nets.txt
  set env(ECO_REROUTE_PLACES) $objects/6_eco_repair_${attempt}_places.txt
  set env(ECO_REROUTE_SEED)   [expr {60 + $attempt}]
  set env(ECO_REROUTE_DRC)    $reports/6_eco_repair_drc_$attempt.rpt
  set env(ECO_REROUTE_LOG)    $reports/6_eco_repair_route_$attempt.log
  write_names $env(ECO_REROUTE_NETS) [dict keys $route]
  write_names $env(ECO_REROUTE_PLACES) $places
  utl::info FLW 279 "ECO repair attempt $attempt: routing [join [dict keys $route] {, }]; held nets wider at [llength $places] places"
  if {[catch {exec $openroad -exit -no_init -threads $::env(NUM_CORES) $here/eco_reroute.tcl \
                >& $reports/6_eco_repair_reroute_$attempt.log} message]} {
    utl::error FLW 280 "ECO repair: route attempt $attempt stopped (6_eco_repair_reroute_$attempt.log): $message"
  }
  if {$current ne $::env(ECO_REPAIR_START_DB)} {
    file delete -force $current
  }
  set current $route_db

  set handle [open $env(ECO_REROUTE_LOG)]
  set counts [lmap {- count} [regexp -all -inline {Number of violations = (\d+)} [read $handle]] { set count }]
  close $handle
  lappend passes {*}$counts
  set router_markers {}
  if {[file exists $env(ECO_REROUTE_DRC)]} {
    set router_markers [read_markers $env(ECO_REROUTE_DRC)]
  }
  set router [llength $router_markers]

  set check_file $reports/6_eco_repair_check_$attempt.rpt
  run_check $route_db $check_file $reports/6_eco_repair_check_$attempt.log
  lassign [marked [read_markers $check_file] $routed] pairs single
  # A violation that the router leaves on a net counts as a marker between
  # two nets as well, since its nets are routed again
  foreach marker $router_markers {
    if {[llength [lindex $marker 6]] >= 2 && $marker ni $pairs} {
      lappend pairs $marker
    }
  }
  lappend log [list $attempt [llength $pairs] $single $router [dict keys $route]]
  utl::info FLW 281 "ECO repair attempt $attempt: $router router violations; checker markers between two nets on nets of the ECO or routed here: [llength $pairs], on one such net: $single"
  foreach marker $pairs {
    utl::info FLW 278 "ECO repair: [describe $marker]"
  }
}
if {[llength $pairs] > 0} {
  utl::warn FLW 282 "ECO repair: [llength $pairs] checker markers between two nets remain on nets of the ECO or routed here; sign-off's routing check judges them"
}

# ----------------------------------------------------------------------------
# Finish, timing and record
# ----------------------------------------------------------------------------

# The fill of the ECO's database stands, and the finishing session places
# none where none is free
set spef $objects/6_eco_repair.spef
set env(ECO_FINISH_IN)   $current
set env(ECO_FINISH_OUT)  $results/6_1_fill.odb
set env(ECO_FINISH_SPEF) $spef
if {[catch {exec $openroad -exit -no_init -threads $::env(NUM_CORES) $here/eco_finish.tcl \
              >& $reports/6_eco_repair_finish.log} message]} {
  utl::error FLW 283 "ECO repair: the finishing session stopped (6_eco_repair_finish.log): $message"
}
if {$current ne $::env(ECO_REPAIR_START_DB)} {
  file delete -force $current
}

set ::env(ECO_REPORT)  $objects/6_eco_repair_timing.tsv
set ::env(ECO_CHANGES) $objects/6_eco_repair_changes.txt
set ::env(ECO_TIGHT)   $objects/6_eco_repair_tight.txt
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
    exec $openroad -exit -no_init -threads $::env(NUM_CORES) $here/eco_timing.tcl >@ stdout 2>@ stderr
  }
}

set report [open $reports/6_eco_repair.rpt w]
puts $report "# Slack (ps) after the repair, by mode and corner: setup WNS, TNS, ends; hold WNS, TNS, ends"
set handle [open $::env(ECO_REPORT)]
puts -nonewline $report [read $handle]
close $handle
puts $report "# Route: attempt, checker markers between two nets on nets of the ECO or routed here, on one such net, router violations, nets routed"
foreach entry $log {
  lassign $entry label pair_count single_count router_count nets
  puts $report "route $label $pair_count $single_count $router_count [join $nets { }]"
}
foreach marker $pairs {
  puts $report "left [describe $marker]"
}
puts $report "router violations by pass [join $passes { }]"
puts $report "seconds [expr {[clock seconds] - $started}]"
close $report
utl::info FLW 284 [format "ECO repair: %d nets routed, %d markers between two nets left, %d s" \
  [dict size $routed] [llength $pairs] [expr {[clock seconds] - $started}]]
