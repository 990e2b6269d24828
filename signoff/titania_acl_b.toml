# ============================================================================
# titania_acl_b.toml
# Top-level settings of revision b
# ============================================================================

# outline 817.92 x 384.12 um, the north strip ceded
[[goal]]
figure = "die_area_um2"
max    = 314180
