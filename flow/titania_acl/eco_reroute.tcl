# ============================================================================
# eco_reroute.tcl
# One later route of the top ECO, in a session of its own
# ============================================================================

# Run by eco_route.tcl once its own route has left checker markers. Reads
# ECO_REROUTE_IN, routes again the nets named in ECO_REROUTE_NETS on their
# guides, with every other net held and the held partners' wires beside the
# marker places in ECO_REROUTE_PLACES (net layer x0 y0 x1 y1 in um) held
# wider (eco_drt.tcl), from ECO_REROUTE_SEED, and writes ECO_REROUTE_OUT.
# The router reads the design once a session, so each such route needs a
# session of its own.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_REROUTE_IN)
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [file normalize [info script]]] eco_drt.tcl]
set block [ord::get_db_block]

proc read_names {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return [lmap name $names { expr {$name eq "" ? [continue] : $name} }]
}

set routed [dict create]
foreach name [read_names $::env(ECO_REROUTE_NETS)] {
  set net [eco_find_net $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 243 "ECO reroute: no net $name"
  }
  if {[llength [$net getGuides]] == 0} {
    guides_from_wire $net
  }
  dict set routed [$net getName] $net
}
dict for {name net} $routed {
  clear_wire $net
}
set dbu    [$block getDbUnitsPerMicron]
set bloats [dict create]
foreach line [read_names $::env(ECO_REROUTE_PLACES)] {
  lassign $line name layer x0 y0 x1 y1
  set net [eco_find_net $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 243 "ECO reroute: no net $name"
  }
  dict lappend bloats [$net getName] [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {
    expr {round($value * $dbu)} }]]
}
set message [eco_held_route $block $routed $::env(ECO_REROUTE_SEED) 10 \
  $::env(ECO_REROUTE_DRC) $::env(ECO_REROUTE_LOG) $bloats]
if {$message ne ""} {
  utl::error FLW 244 "ECO detailed route stopped: $message"
}
write_db $::env(ECO_REROUTE_OUT)
