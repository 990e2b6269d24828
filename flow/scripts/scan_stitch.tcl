# ==============================================================================
# scan_stitch.tcl
# Four scan chains stitched by location
# ==============================================================================

# Chain i runs from scan_in[i] to scan_out[i]. SDFH has only QN, so every
# link inverts. The order and the inversion count of each chain go to
# scan_chains.txt for the shift test.
#
# SCAN_ORDER chooses the walk. With bands (the default) the scan flops are
# split into four strips of equal count, west to east, and each strip is
# walked in bands from north to south, turning at each band, so that every
# link is short. With loop they are split at the chains' scan_in pins into a
# west and an east half, and each half into a north and a south quarter of
# equal count. Each quarter is walked away from the pins through every other
# flop by distance and back through the rest, so that both ends of every
# chain lie near the pins. The halves can differ in count.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count 4
set band_height [expr {round(5.4 * $dbu)}]

# ------------------------------------------------------------------------------
# Scan flops by location
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 131 "Only [llength $flops] scan flops to stitch"
}

set flops     [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

set order_style bands
if {[info exists ::env(SCAN_ORDER)]} {
  set order_style $::env(SCAN_ORDER)
}
if {$order_style ni {bands loop}} {
  utl::error FLW 134 "Unknown SCAN_ORDER $order_style"
}

# Quarters of the loop walk, in chain order: west north, west south, east
# north, east south
if {$order_style eq "loop"} {
  set pin_xs {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set pins_x [expr {[tcl::mathop::+ {*}$pin_xs] / $chain_count}]
  set half   0
  while {$half < [llength $flops] && [lindex $flops $half 1] < $pins_x} {
    incr half
  }
  set quarters {}
  foreach side [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
    set side    [lsort -integer -decreasing -index 2 $side]
    set north   [expr {int(ceil([llength $side] / 2.0))}]
    lappend quarters [lrange $side 0 [expr {$north - 1}]] [lrange $side $north end]
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$order_style eq "bands"} {
    set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # North to south by band, alternating direction in each band.
    set ordered {}
    foreach flop $strip {
      lassign $flop inst x y
      set band [expr {-($y / $band_height)}]
      set key  [expr {$band % 2 == 0 ? $x : -$x}]
      lappend ordered [list $inst $band $key]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
  } else {
    # Out through every other flop by distance from the pins, back through
    # the rest.
    set ordered {}
    set index   0
    foreach flop [lsort -integer -index 3 [lmap flop [lindex $quarters $chain] {
      lassign $flop inst x y
      list $inst $x $y [expr {abs($x - $pins_x)}]
    }]] {
      lassign $flop inst x y distance
      if {$index % 2 == 0} {
        lappend ordered [list $inst 0 $distance]
      } else {
        lappend ordered [list $inst 1 [expr {-$distance}]]
      }
      incr index
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
  }

  # scan_in drives the first flop, each QN the next flop's SI.
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net     $scan_in
  set index   0
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net    [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_${chain}_$index"]
      $output connect $net
    }
    puts $report [format "%d %5d %s" $chain $index [$inst getName]]
    incr index
  }

  # scan_out leaves its constant driver for the last flop's QN.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      utl::error FLW 133 "scan_out\[$chain\] is driven by [$driver getName], not by a constant"
    }
    odb::dbInst_destroy $driver
  }
  $port disconnect
  odb::dbNet_destroy $tied

  # scan_out gets a buffer of its own beside the pin, since the last QN also
  # feeds logic (part-r3's scan_out[1] and [2] had none, and sign-off's
  # electrical check failed).
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "scan_out_port_buffer_$chain"]
  set box    [$port getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net

  puts $report [format "%d length %d inversions %d" $chain $index $index]
  set polarity [expr {$index % 2 ? "inverted" : "true"}]
  utl::info FLW 132 "Chain $chain: $index flops, scan_out gives scan_in $polarity"
}

close $report
