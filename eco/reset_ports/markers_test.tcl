# ============================================================================
# markers_test.tcl
# The marker reader of repair.tcl on a checker report and on a broken copy
# ============================================================================

# tclsh eco/reset_ports/markers_test.tcl REPORT NET...
#
# Reads REPORT (a drt::check_drc report) with repair.tcl's read_markers and
# marked, taking NET... as the ECO's nets, and prints the markers between
# two nets on them. It then writes a copy of REPORT without its first box
# line, which read_markers must refuse (FLW-276), and exits 1 if it does
# not. Nets are stood in for by commands that answer getName and
# getSigType, since no database is loaded.

namespace eval utl {
  proc error {tool id message} { return -code error "$tool-$id $message" }
  proc info {tool id message} { puts "$tool-$id $message" }
}
proc eco_find_net {block name} {
  set plain [string map {\\ {}} $name]
  set command ::stand_in_[incr ::stand_ins]
  proc $command {method} [list if {$method eq "getName"} [list return $plain] else [list return SIGNAL]]
  return $command
}
set stand_ins 0
set block {}

set handle [open [file join [file dirname [info script]] repair.tcl]]
set text [read $handle]
close $handle
set close "\n\}\n"
foreach name {read_markers marked} {
  if {![regexp "(proc $name .*?$close)" $text - body]} {
    puts stderr "markers_test: no proc $name in repair.tcl"
    exit 2
  }
  eval $body
}

set report  [lindex $argv 0]
set eco_nets [dict create]
foreach name [lrange $argv 1 end] {
  dict set eco_nets $name 1
}
set markers [read_markers $report]
lassign [marked $markers [dict create]] pairs single
puts "markers_test: [llength $markers] markers, [llength $pairs] between two nets on the nets given, $single on one of them alone"
foreach marker $pairs {
  puts "  $marker"
}

set handle [open $report]
set lines [split [read $handle] "\n"]
close $handle
set first [lsearch -regexp $lines {^\s*bbox = }]
set broken [file join [pwd] [file tail $report].broken]
set handle [open $broken w]
puts -nonewline $handle [join [lreplace $lines $first $first] "\n"]
close $handle
if {[catch {read_markers $broken} message]} {
  puts "markers_test: the copy without its first box line is refused: $message"
  file delete $broken
} else {
  puts stderr "markers_test: the copy without its first box line was read"
  exit 1
}
