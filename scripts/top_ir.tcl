# ============================================================================
# top_ir.tcl
# Static IR drop of the placed top level
# ============================================================================

# Usage: TOP_IR_ODB=3_place.odb TOP_IR_SDC=func.sdc TOP_IR_PARTITION_LIB=typ.lib
#        TOP_IR_OUT=folder [TOP_IR_PARTITION_LOGIC_MW=mW] [TOP_IR_MEMORY_MW=mW]
#        openroad -exit -no_init scripts/top_ir.tcl

source [file dirname [info script]]/top_bumps.tcl

set out_dir   $::env(TOP_IR_OUT)
set supply    0.70
set limit_pct 2.25
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $::env(TOP_IR_PARTITION_LIB)
read_db $::env(TOP_IR_ODB)
read_sdc $::env(TOP_IR_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file dirname [info script]]/../flow/titania_acl/layer_rc.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition current
# ----------------------------------------------------------------------------

# A partition draws the power of its eight memories and of its logic. Each
# memory counts at its Liberty figure (TOP_IR_MEMORY_MW, 2.4 mW at 900 MHz by
# default) plus the 5 mW that sign-off adds. The logic takes
# TOP_IR_PARTITION_LOGIC_MW, the partition's own placed power less its
# memories, and is otherwise estimated as 24,000 cells at the top's own power
# a cell.
set block      [ord::get_db_block]
set partitions {}
set top_cells  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "acl_partition"} {
    lappend partitions $inst
  } elseif {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    incr top_cells
  }
}

set top_power_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
set memory_mw    2.4
if {[info exists ::env(TOP_IR_MEMORY_MW)] && $::env(TOP_IR_MEMORY_MW) ne ""} {
  set memory_mw $::env(TOP_IR_MEMORY_MW)
}
if {[info exists ::env(TOP_IR_PARTITION_LOGIC_MW)] && $::env(TOP_IR_PARTITION_LOGIC_MW) ne ""} {
  set logic_mw $::env(TOP_IR_PARTITION_LOGIC_MW)
  set basis    "logic from the partition's placed power"
} else {
  set logic_mw [expr {24000.0 * $top_power_mw / $top_cells}]
  set basis    "logic estimated from the top's power a cell"
}
set partition_mw [expr {8 * ($memory_mw + 5.0) + $logic_mw}]
foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}]
}

# ----------------------------------------------------------------------------
# Analysis per rail
# ----------------------------------------------------------------------------

set report [open $out_dir/ir.txt w]
puts $report [format "top cells          %d" $top_cells]
puts $report [format "top power          %.2f mW" $top_power_mw]
puts $report [format "memory power       %.2f mW each, with 5 mW added" [expr {$memory_mw + 5.0}]]
puts $report [format "partition logic    %.2f mW (%s)" $logic_mw $basis]
puts $report [format "partition power    %.2f mW each" $partition_mw]
puts $report [format "total power        %.2f mW" [expr {$top_power_mw + 8 * $partition_mw}]]

set worst_pct 0.0
foreach net {VDD VSS} {
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set vsrc $out_dir/$net.vsrc
  set handle [open $vsrc w]
  foreach centre [bump_centres $net] {
    puts $handle [format "%.3f,%.3f,%.1f,%.3f" {*}$centre $bump_pad $voltage]
  }
  close $handle

  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $out_dir/$net.voltage.csv \
    -error_file $out_dir/$net.errors.txt

  # Worst drop from the per-instance voltages
  set worst 0.0
  set handle [open $out_dir/$net.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set value  [lindex $fields end]
    if {![string is double -strict $value]} {
      continue
    }
    set drop [expr {abs($value - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $handle
  set pct [expr {100.0 * $worst / $supply}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts $report [format "%-3s worst drop     %.2f mV, %.3f%% of %.2f V" $net [expr {$worst * 1e3}] $pct $supply]
}
puts $report [format "limit              %.2f%% per rail at the top" $limit_pct]
close $report
puts [read [open $out_dir/ir.txt]]

if {$worst_pct > $limit_pct} {
  puts [format "top_ir: drop of %.3f%% exceeds %.2f%%" $worst_pct $limit_pct]
  exit 1
}
exit 0
