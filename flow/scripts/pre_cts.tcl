# ==============================================================================
# pre_cts.tcl
# Clock wires, memory clock roots and clock gates
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock wires on M5
# ------------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and up. M5's own figures give a tree with far less insertion delay.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Memory clock roots
# ------------------------------------------------------------------------------

# On the clock net itself the memories would join the macro tree and be
# clocked well ahead of the flops. The two memories of each pin channel get a
# tree of their own instead: a root at the channel's mouth in the logic band,
# a drop buffer half way down the channel and a leaf buffer at each clock pin,
# 84 um down at the channel's foot. No buffer drives the whole channel within
# the slew limit. The root's input stays open through the tree builder, which
# would otherwise balance every flop against the memories' three stages.
# memory_clock.tcl then feeds it from the tap that gives the memories their
# advance.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc clock_buffer {name master x y input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$input ne ""} {
    [$buffer findITerm A] connect $input
  }
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set ::memory_clock_roots  {}
set ::memory_clock_groups [dict create]
foreach {group pattern} {cache u_cache_way_* rule u_rule_bank_*} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend pins [list [lindex [[$inst findITerm clk] getAvgXY] 1] [$inst findITerm clk]]
    }
  }
  if {[llength $pins] != 4} {
    utl::error FLW 151 "Expected four memories under $pattern, found [llength $pins]"
  }
  set pins [lsort -integer -index 0 $pins]

  # Channels west to east, two facing clock pins each
  foreach channel {0 1} {
    lassign [lindex $pins [expr {2 * $channel}]]     west_x west
    lassign [lindex $pins [expr {2 * $channel + 1}]] east_x east
    if {$east_x - $west_x > 10 * $dbu} {
      utl::error FLW 154 "Clock pins of [[$west getInst] getName] and [[$east getInst] getName] face no common channel"
    }
    set name  ${group}_$channel
    set x     [expr {($west_x + $east_x) / 2 - [$master getWidth] / 2}]
    set foot  [lindex [$west getAvgXY] 2]
    set mouth [expr {max([[[$west getInst] getBBox] yMax], [[[$east getInst] getBBox] yMax])}]

    set branch [clock_net memory_clock_$name]
    foreach pin [list $west $east] side {west east} {
      $pin disconnect
      set leaf [clock_net memory_clock_${name}_$side]
      $pin connect $leaf
      clock_buffer memory_clock_leaf_${name}_$side $master $x $foot $branch $leaf
    }
    set trunk [clock_net memory_clock_trunk_$name]
    clock_buffer memory_clock_drop_$name $master $x [expr {($foot + $mouth) / 2}] $trunk $branch
    set root [clock_buffer memory_clock_root_$name $master $x [expr {$mouth + round(2.7 * $dbu)}] "" $trunk]

    lappend ::memory_clock_roots $root
    dict set ::memory_clock_groups [$root getName] $group
  }
}
utl::info FLW 152 "Memory clock roots [lmap root $::memory_clock_roots {$root getName}]"

# ------------------------------------------------------------------------------
# Channel registers
# ------------------------------------------------------------------------------

# Some registers that take the memories' read data sit deep in the pin
# channels, up to 60 um below the logic band. The tree builder would reach
# them from a branch in the band, on nets of 60 to 100 um. The registers of
# each clock net in each channel get a driver of their own instead, in the
# logic band over the channel's mouth: a copy of their clock gate, or a
# buffer for the ungated ones. The tree builder then builds and balances their tree like any
# other gate's. A buffer behind a clock gate would make the tree builder
# split the gate's net in two and delay all its registers by a stage.
set channel_depth 20.0
set channel_width 10.0

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [list [[$inst getBBox] xMin] $inst]
  }
}
set memories [lsort -integer -index 0 $memories]
set channels {}
foreach west [lrange $memories 0 end-1] east [lrange $memories 1 end] {
  set x_low  [[[lindex $west 1] getBBox] xMax]
  set x_high [[[lindex $east 1] getBBox] xMin]
  if {$x_high > $x_low && $x_high - $x_low <= $channel_width * $dbu} {
    lappend channels [list $x_low $x_high \
      [expr {min([[[lindex $west 1] getBBox] yMax], [[[lindex $east 1] getBBox] yMax])}]]
  }
}

set groups [dict create]
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isSequential] || [$cell isBlock] || [string match ICG* [$cell getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  lassign [$clock_pin getAvgXY] found x y
  foreach channel $channels {
    lassign $channel x_low x_high mouth
    if {$x >= $x_low && $x <= $x_high && $y < $mouth - $channel_depth * $dbu} {
      dict lappend groups [list [$clock_pin getNet] $mouth] [list $clock_pin $x $y]
    }
  }
}

set copies 0
dict for {key pins} $groups {
  lassign $key net mouth
  set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins])}]

  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne ""} {
    set driver [odb::dbInst_create $block [$gate getMaster] [$gate getName]_channel]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set output [$driver findITerm GCLK]
  } else {
    set driver [odb::dbInst_create $block $master clock_channel_buffer_$copies]
    [$driver findITerm A] connect $net
    set output [$driver findITerm Y]
  }
  set channel_net [odb::dbNet_create $block clock_channel_$copies]
  $channel_net setSigType CLOCK
  foreach pin $pins {
    [lindex $pin 0] connect $channel_net
  }
  $output connect $channel_net
  $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] [expr {$mouth + round(2.7 * $dbu)}]
  $driver setPlacementStatus PLACED
  utl::info FLW 155 "[llength $pins] registers on [$net getName] behind [$driver getName]"
  incr copies
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The tree builder places each gate ahead of its registers by the gate's own
# delay and that of its subtree, and the enable loses that much of the cycle.
# The wrapper's ICGx1 in RVT is swapped for the LVT ICGx4 of the flops' own
# threshold, which drives its subtree faster and needs 44 ps of enable setup
# at SS instead of 57. Synthesis and repair never size clock gates, since
# ICG* is on the don't-use list.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 153 "$gates clock gates set to [$gate_master getName]"
