# ==============================================================================
# scan_trace.tcl
# Scan chains traced from scan_out back to scan_in
# ==============================================================================

# Usage: tclsh scan_trace.tcl NETLIST.blif TOP CHAINS CHAIN_FILE
# The BLIF is written by yosys with -conn -cname -blackbox, so that every
# cell is a blackbox model that carries its pin directions.

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh scan_trace.tcl NETLIST.blif TOP CHAINS CHAIN_FILE"
  exit 2
}
lassign $argv blif_file top_model chain_count chain_file

set errors 0
proc error_line {message} {
  global errors
  puts "ERROR $message"
  incr errors
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# model_kind(M)        cell or module
# outputs(M)           output pin names of M
# cell_type(M,i)       type of cell i in M, cell_name(M,i) its name
# pins(M,i)            pin/net dictionary of cell i
# driver(M,net)        {input} {const} {conn SOURCE} {cell INDEX PIN}
set channel [open $blif_file]
set model   ""
while {[gets $channel line] >= 0} {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    .model {
      set model [lindex $words 1]
      set model_kind($model) module
      set outputs($model) {}
      set cell_count($model) 0
    }
    .inputs {
      foreach net [lrange $words 1 end] {
        set driver($model,$net) input
      }
    }
    .outputs {
      lappend outputs($model) {*}[lrange $words 1 end]
    }
    .blackbox {
      set model_kind($model) cell
    }
    .names {
      if {[llength $words] == 2} {
        set driver($model,[lindex $words 1]) const
      } else {
        set driver($model,[lindex $words end]) [list logic .names]
      }
    }
    .conn {
      lassign [lrange $words 1 2] source target
      if {[info exists driver($model,$target)]} {
        set driver($model,$target) multiple
      } else {
        set driver($model,$target) [list conn $source]
      }
    }
    .subckt {
      set index $cell_count($model)
      incr cell_count($model)
      set cell_type($model,$index) [lindex $words 1]
      set cell_name($model,$index) "cell $index"
      set connections {}
      foreach pair [lrange $words 2 end] {
        set split_at [string first = $pair]
        dict set connections [string range $pair 0 [expr {$split_at - 1}]] \
                             [string range $pair [expr {$split_at + 1}] end]
      }
      set pins($model,$index) $connections
    }
    .cname {
      set cell_name($model,[expr {$cell_count($model) - 1}]) [lindex $words 1]
    }
  }
}
close $channel

if {![info exists model_kind($top_model)] || $model_kind($top_model) ne "module"} {
  puts "ERROR no module $top_model in $blif_file"
  exit 1
}

# Cell output pins drive their nets. Done after parsing because a cell may
# come ahead of the model that declares its pins.
foreach key [array names cell_type] {
  lassign [split $key ,] model index
  set type $cell_type($key)
  if {![info exists model_kind($type)]} {
    error_line "$model: $cell_name($key) has no model $type"
    continue
  }
  foreach pin $outputs($type) {
    if {![dict exists $pins($key) $pin]} continue
    set net [dict get $pins($key) $pin]
    if {[info exists driver($model,$net)]} {
      set driver($model,$net) multiple
    } else {
      set driver($model,$net) [list cell $index $pin]
    }
  }
}

# ------------------------------------------------------------------------------
# Scan flops of each module, counted through the hierarchy
# ------------------------------------------------------------------------------

proc flop_total {model} {
  global cell_type cell_count model_kind flop_totals
  if {[info exists flop_totals($model)]} {
    return $flop_totals($model)
  }
  set total 0
  for {set index 0} {$index < $cell_count($model)} {incr index} {
    set type $cell_type($model,$index)
    if {![info exists model_kind($type)]} continue
    if {$model_kind($type) eq "module"} {
      incr total [flop_total $type]
    } elseif {[string match SDFH* $type]} {
      incr total
    }
  }
  set flop_totals($model) $total
  return $total
}

# ------------------------------------------------------------------------------
# Backward walk
# ------------------------------------------------------------------------------

# The input port behind NET through buffers only, or "" when there is none
proc buffered_port {model net} {
  global driver cell_type pins
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![info exists driver($model,$net)]} {
      return ""
    }
    set source $driver($model,$net)
    switch -- [lindex $source 0] {
      input {
        return $net
      }
      conn {
        set net [lindex $source 1]
        continue
      }
      cell {
      }
      default {
        return ""
      }
    }
    lassign $source - index pin
    if {![regexp {^(BUF|HB)} $cell_type($model,$index)]} {
      return ""
    }
    set net [dict get $pins($model,$index) A]
  }
  return ""
}

# A chain may pass scan flops (QN back to SI), buffers, inverters, two-input
# AND gates whose other input is scan_en, and the scan ports of lower modules,
# and nothing else. walk returns {PORT FLOPS
# INVERSIONS ROUTE} for the output port bit PORT_BIT of MODEL, or {} when the
# chain breaks. ROUTE lists the segments from scan_in to scan_out as
# {instance port flops}, with "-" for the flops of MODEL itself.
proc walk {model port_bit} {
  global driver cell_type cell_name model_kind pins walks flop_seen
  if {[info exists walks($model,$port_bit)]} {
    return $walks($model,$port_bit)
  }
  set net        $port_bit
  set flops      0
  set inversions 0
  set route      {}
  set own_flops  0
  set visited    [dict create]
  while 1 {
    if {[dict exists $visited $net]} {
      error_line "$model $port_bit: loop at net $net"
      return {}
    }
    dict set visited $net 1
    if {![info exists driver($model,$net)]} {
      error_line "$model $port_bit: net $net has no driver"
      return {}
    }
    set source $driver($model,$net)
    switch -- [lindex $source 0] {
      input {
        break
      }
      const {
        error_line "$model $port_bit: net $net is a constant"
        return {}
      }
      multiple {
        error_line "$model $port_bit: net $net has more than one driver"
        return {}
      }
      logic {
        error_line "$model $port_bit: net $net is driven by logic"
        return {}
      }
      conn {
        set net [lindex $source 1]
        continue
      }
    }
    lassign $source - index pin
    set type $cell_type($model,$index)
    set name $cell_name($model,$index)
    set connections $pins($model,$index)
    if {$model_kind($type) eq "module"} {
      set inner [walk $type $pin]
      if {$inner eq {}} {
        error_line "$model $port_bit: broken inside $name ($type) at $pin"
        return {}
      }
      lassign $inner inner_port inner_flops inner_inversions
      if {[info exists flop_seen($model,$name,$pin)]} {
        error_line "$model $port_bit: $name $pin already sits on another chain"
        return {}
      }
      set flop_seen($model,$name,$pin) 1
      if {$own_flops > 0} {
        set route [linsert $route 0 [list - - $own_flops]]
        set own_flops 0
      }
      set route [linsert $route 0 [list $name $pin $inner_flops]]
      incr flops $inner_flops
      incr inversions $inner_inversions
      if {![dict exists $connections $inner_port]} {
        error_line "$model $port_bit: $name ($type) has $inner_port unconnected"
        return {}
      }
      set net [dict get $connections $inner_port]
      continue
    }
    if {[string match SDFH* $type] && $pin eq "QN"} {
      if {[info exists flop_seen($model,$name)]} {
        error_line "$model $port_bit: flop $name already sits on another chain"
        return {}
      }
      set flop_seen($model,$name) 1
      incr flops
      incr own_flops
      incr inversions
      set input SI
    } elseif {[regexp {^(BUF|HB)} $type]} {
      set input A
    } elseif {[regexp {^(INV|CKINVDC)} $type]} {
      incr inversions
      set input A
    } elseif {[regexp {^AND2x} $type] && [dict exists $connections A] && [dict exists $connections B]} {
      if {[buffered_port $model [dict get $connections B]] eq "scan_en"} {
        set input A
      } elseif {[buffered_port $model [dict get $connections A]] eq "scan_en"} {
        set input B
      } else {
        error_line "$model $port_bit: $name ($type) is not gated by scan_en"
        return {}
      }
    } else {
      error_line "$model $port_bit: passes through $name ($type) pin $pin"
      return {}
    }
    if {![dict exists $connections $input]} {
      error_line "$model $port_bit: $name ($type) has $input unconnected"
      return {}
    }
    set net [dict get $connections $input]
  }
  if {$own_flops > 0} {
    set route [linsert $route 0 [list - - $own_flops]]
  }
  set walks($model,$port_bit) [list $net $flops $inversions $route]
  return $walks($model,$port_bit)
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# One line a chain for the testbench: index, flops, inversion parity, or
# -1 -1 when the chain is broken or crossed.
set report   [open $chain_file w]
set on_chain 0
puts [format "%-6s %7s %7s  %s" chain flops parity route]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set result [walk $top_model "scan_out\[$chain\]"]
  if {$result eq {}} {
    puts $report "$chain -1 -1"
    puts [format "%-6d %7s %7s  broken" $chain - -]
    continue
  }
  lassign $result port flops inversions route
  set parity [expr {$inversions % 2}]
  set segments [lmap segment $route {
    lassign $segment instance pin count
    expr {$instance eq "-" ? "$top_model:$count" : "$instance.$pin:$count"}
  }]
  puts [format "%-6d %7d %7d  %s" $chain $flops $parity [join $segments " "]]
  incr on_chain $flops
  if {$port ne "scan_in\[$chain\]"} {
    error_line "chain $chain: scan_out\[$chain\] is fed from $port"
    puts $report "$chain -1 -1"
    continue
  }
  if {$flops == 0} {
    error_line "chain $chain: no scan flop between scan_in and scan_out"
  }
  puts $report "$chain $flops $parity"
}
close $report

set total [flop_total $top_model]
puts "scan flops: $total in $top_model, $on_chain on chains"
if {$on_chain != $total} {
  error_line "[expr {$total - $on_chain}] scan flops are on no chain"
}

if {$errors > 0} {
  puts "scan trace: FAIL ($errors errors)"
  exit 1
}
puts "scan trace: PASS"
