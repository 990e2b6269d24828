# ============================================================================
# titania_acl_common.toml
# Top-level sign-off settings shared by the frozen top and its ECO
# ============================================================================

# Eight partitions and the top on one flat layout take longer than a block.
patience = 3

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/titania_acl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/titania_acl_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128_model.sv"]

[[macro]]
name = "acl_partition"
lef  = "$partition/acl_partition.lef"
gds  = "$partition/6_final.gds"
lib  = { slow = "$partition/acl_partition_slow.lib", typical = "$partition/acl_partition_typical.lib", fast = "$partition/acl_partition_fast.lib" }

# The partition's committed abstracts equal the views that this top is built
# and timed with.
[[rebuilt]]
committed = "views/$revision/acl_partition.lef"
built     = "$partition/acl_partition.lef"

[[rebuilt]]
committed = "views/$revision/acl_partition_*.lib"
built     = "$partition/acl_partition_*.lib"

# ----------------------------------------------------------------------------
# Scan and reset
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after floorplan and stitched by location after global placement"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so rst_n drives the synchronized reset directly during scan"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_sync_reset.stage_1", "u_sync_reset.stage_2"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously at the pin and released through the two-stage reset synchronizer"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The feed points lie on the M9 straps under each 16 um bump pad, one 40 um
# grid for each rail, in the file of the revision that the include names.
# scripts/top_bumps.tcl writes both files from each revision's own grid
# (make top-bumps REVISION=a, then b), so each covers its own outline.
