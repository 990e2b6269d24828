# ============================================================================
# handoff_views.tcl
# DEF, netlists, parasitics and abstract from a final database
# ============================================================================

# Usage: HANDOFF_DB=6_final.odb HANDOFF_OUT=folder HANDOFF_RCX_RULES=rules
#        [HANDOFF_LEF=1] openroad -exit -no_init scripts/handoff_views.tcl

set db_file $::env(HANDOFF_DB)
set out_dir $::env(HANDOFF_OUT)
if {![file exists $db_file]} {
  error "final database $db_file does not exist"
}
read_db $db_file
set block [ord::get_db_block]
set name  [$block getName]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# DEF and netlists
# ----------------------------------------------------------------------------

write_def $out_dir/$name.def

# Fill, decap and tap cells have no signal pin. They stay in the netlist
# with supply pins, which is the one for LVS and power, and leave the other.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out_dir/$name.v
write_verilog -include_pwr_gnd $out_dir/${name}_supply.v

# ----------------------------------------------------------------------------
# Abstract of the top
# ----------------------------------------------------------------------------

if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$name.lef
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one process corner, so the slow, typical
# and fast files carry the same extraction, as in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
foreach corner {slow typical fast} {
  write_spef $out_dir/${name}_$corner.spef
}

utl::info FLW 191 "Hand-off views of $name written to $out_dir"
