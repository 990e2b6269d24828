# ==============================================================================
# acl_partition.toml
# Sign-off configuration of the lookup partition
# ==============================================================================

include = ["signoff/acl_partition.limits.toml", "signoff/acl_partition_$revision.toml"]
design  = "designs/acl_partition.json"
name    = "acl_partition-$revision"

[vars]
revision = "a"

# ------------------------------------------------------------------------------
# Files from the flow
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/acl_partition/$revision/1_2_yosys.v"
odb   = "build/flow/results/asap7/acl_partition/$revision/6_final.odb"
gds   = "build/flow/results/asap7/acl_partition/$revision/6_final.gds"

# The committed abstracts that the top is built and timed with must equal the
# views of this build (make committed-views writes them).
[[rebuilt]]
committed = "views/$revision/acl_partition.lef"
built     = "build/flow/results/asap7/acl_partition/$revision/acl_partition.lef"

[[rebuilt]]
committed = "views/$revision/acl_partition_*.lib"
built     = "build/flow/results/asap7/acl_partition/$revision/acl_partition_*.lib"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/acl_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acl_partition_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Both sides register at the pins: 600 ps of the functional cycle outside,
# half of the shift cycle outside.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128_model.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["result_payload[0]", "result_payload[1]", "result_payload[2]",
          "result_payload[3]", "result_payload[4]", "result_payload[5]"]
reason = "only lookup verdicts leave through the result port, and bits 5:0 of their payload are reserved as 0 (Interface Specification, section 6)"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass, since its reset comes registered from the top; the pin stays so that both levels share one scan interface"

