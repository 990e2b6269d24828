# ============================================================================
# titania_acl_a.toml
# Top-level settings of revision a
# ============================================================================

# outline 817.92 x 396 um
[[goal]]
figure = "die_area_um2"
max    = 323897
