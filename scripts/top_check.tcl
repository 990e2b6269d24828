# ============================================================================
# top_check.tcl
# Floorplan, pin and layer checks of the top level
# ============================================================================

# Usage: TOP_CHECK_ODB=x.odb TOP_CHECK_REVISION=a|b TOP_CHECK_CONFIG=config.mk
#        openroad -exit -no_init scripts/top_check.tcl

set odb_file  $::env(TOP_CHECK_ODB)
set revision  $::env(TOP_CHECK_REVISION)
set config    $::env(TOP_CHECK_CONFIG)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set outline        [dict create a {817.92 396.0} b {817.92 384.12}]
set spine_rows     [dict create a {178.0 218.0} b {172.06 212.06}]
set channel_max    10.0
set aspect_low     1.8
set aspect_high    2.2
set stream_low     180.0
set stream_high    210.0
set signal_top     M7
set supply_top     M9
set tolerance      0.002

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set die_w  [um [$die dx]]
set die_h  [um [$die dy]]
lassign [dict get $outline $revision] want_w want_h
if {abs($die_w - $want_w) > $tolerance || abs($die_h - $want_h) > $tolerance} {
  fail "outline $die_w x $die_h um, revision $revision is $want_w x $want_h um"
}
set aspect [expr {$die_w / $die_h}]
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  fail [format "aspect ratio %.3f outside %.2f to %.2f" $aspect $aspect_low $aspect_high]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acl_partition"} {
    set index [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
    lappend partitions [list $index $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 8} {
  fail "found [llength $partitions] acl_partition instances, expected 8"
}

set rows [dict create south {} north {}]
foreach entry $partitions {
  lassign $entry index inst
  set box    [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is $status, not fixed"
  }
  set row    [expr {$index < 4 ? "south" : "north"}]
  set orient [$inst getOrient]
  set want   [expr {$row eq "south" ? "R0" : "MX"}]
  if {$orient ne $want} {
    fail "[$inst getName] is $orient, the $row row is $want"
  }
  dict lappend rows $row [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
}

# Channels between partitions and to the die edge
foreach row {south north} {
  set boxes [lsort -real -index 0 [dict get $rows $row]]
  if {[llength $boxes] != 4} {
    fail "$row row holds [llength $boxes] partitions, expected 4"
    continue
  }
  set names [lmap box $boxes {lindex $box 4}]
  set order [lsort -dictionary $names]
  if {$names ne $order} {
    fail "$row row runs $names from west to east"
  }
  set edge 0.0
  foreach box $boxes {
    lassign $box xl yl xh yh name
    set gap [expr {$xl - $edge}]
    if {$gap > $channel_max + $tolerance || $gap < 0} {
      fail [format "channel of %.3f um west of %s" $gap $name]
    }
    set edge $xh
    set edge_gap [expr {$row eq "south" ? $yl : $die_h - $yh}]
    if {$edge_gap > $channel_max + $tolerance || $edge_gap < 0} {
      fail [format "channel of %.3f um between %s and the %s die edge" $edge_gap $name $row]
    }
  }
  set gap [expr {$die_w - $edge}]
  if {$gap > $channel_max + $tolerance || $gap < 0} {
    fail [format "channel of %.3f um east of the %s row" $gap $row]
  }
}

# Spine between the rows
set south_top   [tcl::mathfunc::max {*}[lmap box [dict get $rows south] {lindex $box 3}]]
set north_floor [tcl::mathfunc::min {*}[lmap box [dict get $rows north] {lindex $box 1}]]
lassign [dict get $spine_rows $revision] spine_low spine_high
if {abs($south_top - $spine_low) > $tolerance || abs($north_floor - $spine_high) > $tolerance} {
  fail "spine runs from $south_top to $north_floor um, revision $revision is $spine_low to $spine_high um"
}

# Partition pins face the spine
foreach entry $partitions {
  lassign $entry index inst
  set box       [$inst getBBox]
  set facing    [expr {$index < 4 ? [$box yMax] : [$box yMin]}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] != $facing && [$pin_box yMax] != $facing} {
      fail "[$inst getName]/[$mterm getName] is not on the edge facing the spine"
    }
  }
}

# ----------------------------------------------------------------------------
# Top-level pins
# ----------------------------------------------------------------------------

proc side_of {bterm} {
  global die_w die_h tolerance
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set xl [um [$box xMin]]
      set yl [um [$box yMin]]
      set xh [um [$box xMax]]
      set yh [um [$box yMax]]
      if {$xl <= $tolerance} { lappend sides west }
      if {$xh >= $die_w - $tolerance} { lappend sides east }
      if {$yl <= $tolerance} { lappend sides south }
      if {$yh >= $die_h - $tolerance} { lappend sides north }
    }
  }
  return [lsort -unique $sides]
}

set interfaces {
  west  {desc_valid desc_ready desc_data*}
  east  {verdict_valid verdict_ready verdict_data*}
  south {clk rst_n}
  north {scan_en test_mode scan_in* scan_out*}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  dict for {side patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  if {$want eq ""} {
    fail "port $name belongs to no interface"
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    fail "port $name is not placed"
    continue
  }
  set sides [side_of $bterm]
  if {$sides ne $want} {
    fail "port $name lies on '$sides', its interface is on the $want edge"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $signal_top] getRoutingLevel]} {
        fail "port $name is on $layer, above $signal_top"
      }
      if {$want in {west east}} {
        set yl [um [$box yMin]]
        set yh [um [$box yMax]]
        if {$yl < $stream_low || $yh > $stream_high} {
          fail [format "port %s spans y %.3f to %.3f um, outside %.0f to %.0f um" $name $yl $yh $stream_low $stream_high]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 3 run from scan_in[i] to scan_out[i] through every scan flop of
# the top exactly once. Chains 4 + 4p to 7 + 4p pass from the north pins to
# partition p and back. Only buffers and inverters may sit on a link, and on
# a partition's chain the AND gate with scan_en.

# True where a net comes from the scan_en pin through buffers
proc from_scan_enable {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Where a net leads: the target net or the scan flop whose SI it reaches,
# else the partition pin that it reaches, searched through buffers, inverters
# and the AND gates that scan_en opens on the partitions' chains
proc scan_next {net target} {
  set frontier  [list $net]
  set visited   {}
  set partition ""
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      if {$current eq $target} {
        return [list end $current]
      }
      lappend visited $current
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          return [list flop $inst]
        }
        if {$master eq "acl_partition"} {
          if {$partition eq ""} {
            set partition "[$inst getName]/$pin"
          }
          continue
        }
        set passes [regexp {^(BUF|HB|INV)} $master]
        if {[regexp {^AND2} $master]} {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] && $other ne $iterm && [$other getNet] ne "NULL"
                && [from_scan_enable [$other getNet]]} {
              set passes 1
            }
          }
        }
        if {$passes} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $visited} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {$partition ne ""} {
    return [list partition $partition]
  }
  return {}
}

# Flops kept out of the chains by the flow's settings
set scan_exclude {}
set handle [open $config]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*export\s+SCAN_EXCLUDE\s*\??=\s*(.*)$} $line -> value]} {
    set scan_exclude [string trim $value]
  }
}
close $handle

set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    set name [string map {\\ {}} [$inst getName]]
    set kept 0
    foreach pattern $scan_exclude {
      if {[string match $pattern $name]} {
        set kept 1
      }
    }
    if {!$kept} {
      fail "$name ([$master getName]) is not a scan flop"
    }
  }
}

set chained 0
set lengths {}
array set on_chain {}
for {set chain 0} {$chain < 4} {incr chain} {
  set port_in  [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL" || [$port_in getNet] eq "NULL" || [$port_out getNet] eq "NULL"} {
    fail "chain $chain has no connected scan_in or scan_out port"
    continue
  }
  set target [$port_out getNet]
  set net    [$port_in getNet]
  set length 0
  while {1} {
    set stage [scan_next $net $target]
    lassign $stage kind object
    if {$kind eq "end"} {
      lappend lengths $length
      break
    }
    if {$kind ne "flop"} {
      fail "chain $chain breaks after $length flops at net [$net getName]"
      break
    }
    if {[info exists on_chain([$object getName])]} {
      fail "[$object getName] is on chains $on_chain([$object getName]) and $chain"
      break
    }
    set on_chain([$object getName]) $chain
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain ends at [$object getName] with QN open"
      break
    }
  }
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops of the top are on its chains"
}
if {[llength $lengths] == 4} {
  puts "top chains: [join $lengths {, }] flops"
  if {[tcl::mathfunc::min {*}$lengths] == 0} {
    fail "a top chain holds no flop"
  }
}

# Partition chains, in through scan_in and out through scan_out
foreach entry $partitions {
  lassign $entry index inst
  for {set bit 0} {$bit < 4} {incr bit} {
    set chain [expr {4 + 4 * $index + $bit}]
    set port  [$block findBTerm "scan_in\[$chain\]"]
    set want  "[$inst getName]/scan_in\[$bit\]"
    set stage [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [scan_next [$port getNet] NULL]}]
    if {[lindex $stage 1] ne $want} {
      fail "scan_in\[$chain\] reaches '[lindex $stage 1]', not $want"
    }
    set port  [$block findBTerm "scan_out\[$chain\]"]
    set iterm [$inst findITerm "scan_out\[$bit\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL" || [$iterm getNet] eq "NULL"
        || [lindex [scan_next [$iterm getNet] [$port getNet]] 0] ne "end"} {
      fail "[$inst getName]/scan_out\[$bit\] does not reach scan_out\[$chain\]"
    }
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set settings [dict create]
set handle [open $config]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(\S+)} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle
if {![dict exists $settings MAX_ROUTING_LAYER] || [dict get $settings MAX_ROUTING_LAYER] ne $signal_top} {
  fail "flow setting MAX_ROUTING_LAYER is [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : {unset}}], not $signal_top"
}

set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
set supply_layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set level [[$sbox getTechLayer] getRoutingLevel]
      lappend supply_layers [[$sbox getTechLayer] getName]
      if {$level > $supply_level || (!$supply && $level > $signal_level)} {
        fail "net [$net getName] has a special wire on [[$sbox getTechLayer] getName]"
        break
      }
    }
  }
}
foreach layer {M8 M9} {
  if {$layer ni $supply_layers} {
    fail "no supply strap on $layer"
  }
}

# Signal wires above the top layer
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $signal_level} {
        fail "net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}

if {$failures > 0} {
  puts "top_check: $failures failure(s) on $odb_file"
  exit 1
}
puts "top_check: pass on $odb_file (revision $revision)"
exit 0
