# ============================================================================
# config.mk
# Top-level flow settings shared by both revisions
# ============================================================================

PROJECT_ROOT     ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW_DIR      = $(PROJECT_ROOT)/flow/titania_acl

export PLATFORM         = asap7
export DESIGN_NAME      = titania_acl
export DESIGN_NICKNAME  = titania_acl

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# acl_partition comes from its abstract's Liberty, so only the top's own
# modules are read. The partition's source would let slang carry its local
# parameters onto the black box.
TOP_MODULES            ?= acl_pkg titania_acl clock_gate sync_reset skid_buffer \
                          descriptor_input dispatcher update_engine spine_forward \
                          spine_return result_buffer return_arbiter retirement_buffer \
                          verdict_output
TOP_RTL                ?= $(foreach module,$(TOP_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)
export VERILOG_FILES    = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = acl_partition
export SYNTH_HIER_SEPARATOR = /

# The flow SDC leaves scan_en and test_mode free, so that shift paths get
# hold repair too. POST_CTS reads it again by this name, since SDC_FILE is
# unset by then.
TOP_SDC                ?= $(PROJECT_ROOT)/constraints/titania_acl_flow.sdc
export SDC_FILE         = $(TOP_SDC)
export TOP_SDC_FILE     = $(TOP_SDC)

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------

PARTITION_VIEWS        ?= $(PROJECT_ROOT)/build/flow/results/asap7/acl_partition/$(REVISION)
PARTITION_LEF          ?= $(PARTITION_VIEWS)/acl_partition.lef
PARTITION_LIB_SLOW     ?= $(PARTITION_VIEWS)/acl_partition_slow.lib
PARTITION_LIB_TYP      ?= $(PARTITION_VIEWS)/acl_partition_typical.lib
PARTITION_LIB_FAST     ?= $(PARTITION_VIEWS)/acl_partition_fast.lib
PARTITION_GDS          ?= $(PARTITION_VIEWS)/6_final.gds

export ADDITIONAL_LEFS  = $(PARTITION_LEF)
export ADDITIONAL_LIBS  = $(PARTITION_LIB_SLOW)
export ADDITIONAL_GDS   = $(PARTITION_GDS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(PARTITION_LIB_SLOW)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(PARTITION_LIB_FAST)
export ASAP7_USE_VT     = LVT RVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA         = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA        = 1.08 1.08 $(shell echo "$(TOP_WIDTH) - 1.08" | bc) $(shell echo "$(TOP_HEIGHT) - 1.08" | bc)
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl

# The top's own flops become scan flops here. The reset synchronizer stays
# out of the chains, since test_mode bypasses it.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export SCAN_EXCLUDE     = u_sync_reset/*
# Pins follow the partitions' placement, so they are placed after it
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL          = $(TOP_FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
# The macro grid's halo cuts the spine's M5 straps 1.5 um from each
# partition. Rows that started 1 um away put their outer rail under no strap,
# fed only along M1 and M2, which gave the worst drop of the first IR run.
export MACRO_ROWS_HALO_Y = 2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The spine's registers are fixed stage by stage for global placement, then
# released. The top's chains are stitched after global placement, each out
# from the north scan pins at the middle of the die and back.
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/spine_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export SCAN_ORDER       = loop
# The top's cells fill about 5% of the free core, so the density target
# spreads the retirement buffer, which overflowed global route at 0.55.
export PLACE_DENSITY    = 0.40
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(TOP_FLOW_DIR)/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
export HOLD_SLACK_MARGIN = 15
# Gate cloning copied the register root of the clock tree as if it were logic.
export SKIP_GATE_CLONING = 1
# On top-r13 sign-off read setup 61 ps worse than the flow's estimate after
# global route (-61.4 against +0.1 ps), on long spine wires that repair had
# left to BUFx2 and BUFx3. Repair aims 40 ps above zero.
export SETUP_SLACK_MARGIN = 40
# Sign-off's extraction read 54 data pins of top-r14 over the 320 ps slew
# limit that the flow's estimate had met, by up to 250 ps. Repair works to
# 20% below the limits.
export SLEW_MARGIN       = 20
export CAP_MARGIN        = 20
# The tree's own settings are in pre_cts.tcl, so that changing them reruns
# the flow from the tree on.
export PRE_CTS_TCL      = $(TOP_FLOW_DIR)/pre_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The tree is built on M5's wire resistance. With clock nets free to use M2
# and M3, top-r14's final clock pins read up to 162.7 ps at SS (29 pins over
# 60 ps) against 78.9 ps on the tree's estimate.
export MIN_CLK_ROUTING_LAYER = M4
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
export SKIP_REPORT_METRICS = 1
