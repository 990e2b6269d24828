# ==============================================================================
# acl_partition_b.toml
# Partition settings of revision b
# ==============================================================================

# outline 192 x 162.06 um, the north strip ceded
[[goal]]
figure = "die_area_um2"
max    = 31116
