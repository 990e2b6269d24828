# ============================================================================
# global_place.tcl
# Top-level hook after global placement
# ============================================================================

# ----------------------------------------------------------------------------
# Registers released
# ----------------------------------------------------------------------------

# spine_place.tcl fixed them only to steer global placement. Repair must be
# able to size them and legalization to move them beside their buffers. The
# partitions stay fixed.
set block    [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 216 "Released $released registers"

# ----------------------------------------------------------------------------
# Scan chains 0 to 3
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]
