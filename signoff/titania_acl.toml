# ============================================================================
# titania_acl.toml
# Sign-off configuration of the top level
# ============================================================================

include = ["signoff/titania_acl.limits.toml", "signoff/titania_acl_$revision.toml",
           "signoff/titania_acl_bumps_$revision.toml", "signoff/titania_acl_common.toml"]
design  = "design.json"
name    = "titania_acl-$revision"

[vars]
revision  = "a"
top       = "build/flow_top/$revision/results/asap7/titania_acl/base"
partition = "build/flow/results/asap7/acl_partition/$revision"

[files]
synth = "$top/1_2_yosys.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"
