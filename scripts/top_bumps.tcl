# ============================================================================
# top_bumps.tcl
# Supply bump model of the top level
# ============================================================================

# Each rail has 16 um bump pads on a 40 um grid from the south-west corner,
# the VSS grid offset by half a pitch in both directions. A pad feeds the M9
# straps of its rail that run under it. Every pad that lies wholly over the
# die counts, so each revision gets the bumps over its own outline: revision
# a keeps one row of VDD pads more than revision b, along its north edge.

set bump_pitch   40.0
set bump_pad     16.0
set bump_offsets [dict create VDD {20.0 20.0} VSS {40.0 40.0}]

# Feed points of one rail: {x y} on the centre line of each M9 strap under
# each pad, at the pad's centre height
proc bump_points {net_name} {
  global bump_pitch bump_pad bump_offsets
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set die_w [expr {[$die dx] / double($dbu)}]
  set die_h [expr {[$die dy] / double($dbu)}]

  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}] \
        [expr {[$sbox yMin] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
    }
  }

  lassign [dict get $bump_offsets $net_name] x0 y0
  set half   [expr {$bump_pad / 2.0}]
  set points {}
  for {set cy $y0} {$cy + $half <= $die_h} {set cy [expr {$cy + $bump_pitch}]} {
    for {set cx $x0} {$cx + $half <= $die_w} {set cx [expr {$cx + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap x ylow yhigh
        if {$x >= $cx - $half && $x <= $cx + $half && $cy >= $ylow && $cy <= $yhigh} {
          lappend points [list [format %.3f $x] [format %.3f $cy]]
        }
      }
    }
  }
  return $points
}

# Bump centres of one rail, for the power grid analysis
proc bump_centres {net_name} {
  global bump_pitch bump_pad bump_offsets
  set block [ord::get_db_block]
  set die_w [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
  set die_h [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
  lassign [dict get $bump_offsets $net_name] x0 y0
  set half    [expr {$bump_pad / 2.0}]
  set centres {}
  for {set cy $y0} {$cy + $half <= $die_h} {set cy [expr {$cy + $bump_pitch}]} {
    for {set cx $x0} {$cx + $half <= $die_w} {set cx [expr {$cx + $bump_pitch}]} {
      lappend centres [list $cx $cy]
    }
  }
  return $centres
}

# Sign-off sources of one revision, written as the TOML file that
# signoff/titania_acl.toml includes
if {[info exists ::env(TOP_BUMPS_ODB)]} {
  read_db $::env(TOP_BUMPS_ODB)
  set revision $::env(TOP_BUMPS_REVISION)
  set die      [[ord::get_db_block] getDieArea]
  set dbu      [[ord::get_db_block] getDbUnitsPerMicron]

  # A floorplan left from an earlier outline would give the file that
  # outline's grid, as the revision b file once had the 818 um one. The die
  # must therefore be the outline of the revision's flow settings.
  set outline [dict create]
  set handle  [open $::env(TOP_BUMPS_CONFIG)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*export\s+(TOP_WIDTH|TOP_HEIGHT)\s*\??=\s*(\S+)} $line -> key value]} {
      dict set outline $key $value
    }
  }
  close $handle
  if {![dict exists $outline TOP_WIDTH] || ![dict exists $outline TOP_HEIGHT]} {
    error "$::env(TOP_BUMPS_CONFIG) sets no TOP_WIDTH and TOP_HEIGHT"
  }
  if {[$die xMin] != 0 || [$die yMin] != 0
      || [$die dx] != round([dict get $outline TOP_WIDTH] * $dbu)
      || [$die dy] != round([dict get $outline TOP_HEIGHT] * $dbu)} {
    error [format "%s is %.3f x %.3f um, revision %s is %s x %s um: rebuild its floorplan" \
      $::env(TOP_BUMPS_ODB) [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
      $revision [dict get $outline TOP_WIDTH] [dict get $outline TOP_HEIGHT]]
  }

  set handle   [open $::env(TOP_BUMPS_OUT) w]
  set rule     "# [string repeat = 76]"
  puts $handle $rule
  puts $handle "# [file tail $::env(TOP_BUMPS_OUT)]"
  puts $handle "# Supply bumps of the top level, revision $revision"
  puts $handle $rule
  puts $handle ""
  puts $handle "# Written by scripts/top_bumps.tcl (make top-bumps REVISION=$revision) from"
  puts $handle [format "# the grid of the %.2f x %.2f um outline. Do not edit by hand." \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  puts $handle ""
  puts $handle "\[power\]"
  foreach net {VDD VSS} {
    set entries [lmap point [bump_points $net] {format {["M9", %s, %s]} {*}$point}]
    if {[llength $entries] == 0} {
      error "no M9 strap of $net lies under a bump pad"
    }
    puts $handle "sources.$net = \["
    for {set i 0} {$i < [llength $entries]} {incr i 4} {
      puts $handle "  [join [lrange $entries $i [expr {$i + 3}]] {, }],"
    }
    puts $handle "\]"
  }
  close $handle
}
