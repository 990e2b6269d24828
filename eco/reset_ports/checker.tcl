# ============================================================================
# checker.tcl
# The router's checker in a session of its own, and its markers
# ============================================================================

# Sourced by clock.tcl with block set and eco_drt.tcl sourced. The same
# procedures stand in repair.tcl, whose stage ran before this file existed.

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
    utl::error FLW 303 "the router's checker stopped ($log_file): $message"
  }
  if {![file exists $check_file]} {
    utl::error FLW 304 "the router's checker wrote no report ($log_file)"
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
    utl::error FLW 305 "$file has $types markers, of which [expr {[llength $found] / 8}] could be read"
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

proc write_names {file names} {
  set handle [open $file w]
  puts $handle [join $names "\n"]
  close $handle
}

proc describe {marker} {
  lassign $marker type layer x0 y0 x1 y1 nets
  return "$type on $layer at $x0 $y0 between [join $nets { and }]"
}
