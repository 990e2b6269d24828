# ==============================================================================
# acl_partition_a.toml
# Partition settings of revision a
# ==============================================================================

# outline 192 x 168 um
[[goal]]
figure = "die_area_um2"
max    = 32256
