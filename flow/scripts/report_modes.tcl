# ==============================================================================
# report_modes.tcl
# Timing of one sign-off mode at one corner
# ==============================================================================

# Run by make partition-timing through the flow's environment. TIMING_MODE is
# func or shift, TIMING_STAGE the database (3_place by default) and
# TIMING_CORNER slow or fast. One corner is loaded, with the mode's own SDC,
# as sign-off reads it.

set mode   $::env(TIMING_MODE)
set stage  $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
set report $::env(REPORTS_DIR)/timing_${stage}_${mode}_$corner.txt
set prefix [dict get {slow WC fast BC} $corner]

source $::env(PLATFORM_TCL)
# The kit's clock gates (ICG*) give their falling arc from CLK the condition
# "(ENA) + (!ENA * SE)". Where shift mode holds SE at 1, the timer takes
# that arc in place of the default one, no rising edge passes the gate, and
# the registers behind it would go untimed. A file with such an arc is read
# from a copy without the condition, as in flat timing and the top's ECO.
set condition {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*}
foreach library [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  set handle [open $library]
  set text [read $handle]
  close $handle
  if {[regsub -all $condition $text {\1} text] > 0} {
    set library $::env(OBJECTS_DIR)/modes_[file tail $library]
    set handle [open $library w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Once the tree is built, port delays count from the registers' mean arrival.
set built [expr {[string index $stage 0] >= 4}]
set ::clock_tree_built $built
read_sdc $::env(PROJECT_DIR)/constraints/acl_partition_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$built} {
  set_propagated_clock [all_clocks]
}

# Clock wires as the tree was built, on M5, until the routes or the extracted
# parasitics take over.
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string index $stage 0] == 5} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Summary and worst paths
# ------------------------------------------------------------------------------

puts "mode $mode, stage $stage, corner $corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "worst paths in $report"
