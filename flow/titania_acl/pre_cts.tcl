# ============================================================================
# pre_cts.tcl
# Clock wires and clock gates of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Clock wires on M5
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, which gave the top's tree
# about 1 ns of insertion and 360 ps of skew. M5's own figures are used for
# the tree's wires instead.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# As in the partition, the wrapper's ICGx1 in RVT becomes the LVT ICGx4 of
# the flops' own threshold, which drives its subtree faster and needs less
# enable setup.
set block       [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates       0
foreach inst [$block getInsts] {
  if {[string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 153 "$gates clock gates set to [$gate_master getName]"

# ----------------------------------------------------------------------------
# Trunk and tree settings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_trunk.tcl]

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -distance_between_buffers 100 -clk_nets [join $::clock_tree_nets " "] \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}]
