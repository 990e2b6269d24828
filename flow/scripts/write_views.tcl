# ==============================================================================
# write_views.tcl
# Timing view of one corner and the abstract LEF
# ==============================================================================

# Run by make partition-views once for each corner, each in a session of its
# own. With several corners loaded, every view takes the slow corner's
# clock-to-output, which hides hold misses at the top.

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
set prefix [dict get {slow WC typical TC fast BC} $corner]

source $::env(PLATFORM_TCL)
foreach library [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# A placed database has no tree yet, so its view has ideal clocks and port
# delays count from the clock itself.
set built [expr {[string index $stage 0] >= 4}]
set ::clock_tree_built $built
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$built} {
  set_propagated_clock [all_clocks]
}

# Setup arcs at the slowest edge the top may deliver, hold arcs at an ideal one
set_input_transition -max $::env(VIEW_INPUT_SLEW) [all_inputs -no_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# write_timing_model puts the clock's source latency into every arc, and the
# top adds its own.
set_clock_latency -source 0 [all_clocks]
set view $::env(RESULTS_DIR)/acl_partition_$corner.lib
write_timing_model -library_name acl_partition_$corner -cell_name acl_partition $view

# The model's pins carry no transition limit of their own, so the top's
# electrical check would not see a slow edge at a partition pin. Each input
# gets the limit its arcs were taken at.
set file [open $view]
set text [read $file]
close $file
set count [regsub -all {(\n\s*)(direction : input;)} $text \
             "\\1\\2\\1max_transition : $::env(VIEW_INPUT_SLEW);" text]
if {!$count} {
  utl::error FLW 172 "no input pin in $view"
}
set file [open $view w]
puts -nonewline $file $text
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/acl_partition.lef
}

utl::info FLW 171 "Views of $stage written at the $corner corner"
