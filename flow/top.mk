# ============================================================================
# top.mk
# Top-level flow targets, revision by REVISION=a or b
# ============================================================================

REVISION         ?= a
TOP_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOP_CONFIG        = $(TOP_ROOT)/flow/titania_acl/$(REVISION)/config.mk
TOP_WORK          = $(TOP_ROOT)/build/flow_top/$(REVISION)
TOP_RESULTS       = $(TOP_WORK)/results/asap7/titania_acl/base
TOP_THREADS      ?= 4

# The platform overwrites DONT_USE_CELLS, so the scan-less DFFHQx4 is
# barred from the command line. SDF* stays free, so that repair can size the
# scan flops once they are swapped in. Synthesis never maps to them.
TOP_DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

TOP_MAKE          = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
                    PROJECT_ROOT=$(TOP_ROOT) NUM_CORES=$(TOP_THREADS) \
                    DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_OVERRIDES)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco \
        top-check top-timing top-ir top-bumps top-early top-clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

TOP_FLOW_SDC      = $(TOP_ROOT)/constraints/titania_acl_flow.sdc

# Each stage reruns only when the content of its inputs changes, as in
# partition.mk. The partition's views are inputs of synthesis, so that a
# rebuilt partition whose views are unchanged leaves the top as it is.
TOP_KEYS          = $(TOP_WORK)/keys
TOP_HOOKS         = $(TOP_ROOT)/flow/titania_acl
TOP_MODULE_FILES  = $(foreach module,acl_pkg titania_acl clock_gate sync_reset skid_buffer \
                    descriptor_input dispatcher update_engine spine_forward spine_return \
                    result_buffer return_arbiter retirement_buffer verdict_output,$(TOP_ROOT)/rtl/$(module).sv)
TOP_VIEWS         = $(TOP_ROOT)/build/flow/results/asap7/acl_partition/$(REVISION)
TOP_VIEW_FILES    = $(addprefix $(TOP_VIEWS)/,acl_partition.lef acl_partition_slow.lib \
                    acl_partition_typical.lib acl_partition_fast.lib)

top-synth:
	$(KEYED) $(TOP_KEYS)/synth.key $(TOP_RESULTS)/1_synth.odb \
	  $(TOP_MODULE_FILES) $(TOP_FLOW_SDC) $(TOP_VIEW_FILES) \
	  $(TOP_HOOKS)/config.mk $(TOP_CONFIG) -- \
	  $(TOP_MAKE) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(KEYED) $(TOP_KEYS)/floorplan.key $(TOP_RESULTS)/2_floorplan.odb \
	  $(TOP_KEYS)/synth.key $(addprefix $(TOP_HOOKS)/,macro_place.tcl pins.tcl pdn.tcl) \
	  $(TOP_ROOT)/flow/scripts/scan_replace.tcl -- \
	  $(TOP_MAKE) do-floorplan

top-place: top-floorplan
	$(KEYED) $(TOP_KEYS)/place.key $(TOP_RESULTS)/3_place.odb \
	  $(TOP_KEYS)/floorplan.key $(addprefix $(TOP_HOOKS)/,spine_place.tcl global_place.tcl) \
	  $(TOP_ROOT)/flow/scripts/scan_stitch.tcl -- \
	  $(TOP_MAKE) do-place

top-cts: top-place
	$(KEYED) $(TOP_KEYS)/cts.key $(TOP_RESULTS)/4_cts.odb \
	  $(TOP_KEYS)/place.key $(addprefix $(TOP_HOOKS)/,pre_cts.tcl clock_trunk.tcl post_cts.tcl \
	  clock_repair.tcl) -- \
	  $(TOP_MAKE) do-cts

top-grt: top-cts
	$(KEYED) $(TOP_KEYS)/grt.key $(TOP_RESULTS)/5_1_grt.odb \
	  $(TOP_KEYS)/cts.key $(TOP_HOOKS)/post_global_route.tcl $(TOP_HOOKS)/grt_repeaters.tcl -- \
	  $(TOP_MAKE) do-5_1_grt

top-route: top-grt
	$(KEYED) $(TOP_KEYS)/route.key $(TOP_RESULTS)/5_route.odb \
	  $(TOP_KEYS)/grt.key -- \
	  $(TOP_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: top-route
	$(KEYED) $(TOP_KEYS)/final.key $(TOP_RESULTS)/6_final.gds \
	  $(TOP_KEYS)/route.key $(TOP_HOOKS)/layer_rc.tcl $(TOP_VIEWS)/6_final.gds -- \
	  $(MAKE) --no-print-directory top-final-run

# The flow's final database and SPEF are kept as 6_flow.*, since the ECO
# stage rewrites 6_final.* and must start from the flow's own result when it
# runs again. A new final stage drops the old copies first.
.PHONY: top-final-run
top-final-run:
	rm -f $(TOP_RESULTS)/6_flow.odb $(TOP_RESULTS)/6_flow.spef
	$(TOP_MAKE) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_flow.odb
	cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_flow.spef

# ECO on the routed top: threshold swaps on setup misses and delay buffers
# on hold misses, timed in both modes with the final parasitics, the changed
# nets routed again while the others stand as fixed metal, then the flow's
# final report and GDS again from the repaired 6_1_fill.odb (eco.tcl).
# make signoff runs it after top-final, and its sign-off reads the result.
TOP_REPORT_DIR    = $(TOP_WORK)/reports/asap7/titania_acl/base
TOP_MODE_SDCS     = $(addprefix $(TOP_ROOT)/constraints/titania_acl_,func.sdc shift.sdc)
top-eco: top-final
	$(KEYED) $(TOP_KEYS)/eco.key $(TOP_REPORT_DIR)/6_eco.rpt \
	  $(TOP_KEYS)/final.key $(addprefix $(TOP_HOOKS)/,eco.tcl eco_timing.tcl eco_route.tcl eco_drt.tcl \
	  eco_reroute.tcl eco_finish.tcl) $(TOP_MODE_SDCS) -- \
	  $(TOP_MAKE) run RUN_LOG_NAME_STEM=6_eco RUN_SCRIPT=$(TOP_HOOKS)/eco.tcl do-6_report do-gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

TOP_OPENROAD      = openroad -exit -no_init -threads $(TOP_THREADS)
TOP_STAGE        ?= 3_place
TOP_PARTITION_LIB_SLOW ?= $(TOP_ROOT)/build/flow/results/asap7/acl_partition/$(REVISION)/acl_partition_slow.lib
TOP_PARTITION_LIB_TYP  ?= $(TOP_ROOT)/build/flow/results/asap7/acl_partition/$(REVISION)/acl_partition_typical.lib
TOP_REPORTS       = $(TOP_ROOT)/build/flow_top/reports/$(REVISION)

# Outline, channels, orientations, pin sides and layers
top-check:
	cd $(TOP_ROOT) && TOP_CHECK_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb TOP_CHECK_REVISION=$(REVISION) \
	  TOP_CHECK_CONFIG=$(TOP_ROOT)/flow/titania_acl/config.mk $(TOP_OPENROAD) scripts/top_check.tcl

# Slow-corner timing of both sign-off modes
top-timing:
	mkdir -p $(TOP_REPORTS)
	cd $(TOP_ROOT) && for mode in func shift; do \
	  TOP_TIMING_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb TOP_TIMING_SDC=constraints/titania_acl_$$mode.sdc \
	  TOP_TIMING_LIB=$(TOP_PARTITION_LIB_SLOW) TOP_TIMING_OUT=$(TOP_REPORTS)/$(TOP_STAGE)_$$mode.txt \
	  $(TOP_OPENROAD) scripts/top_timing.tcl || exit 1; \
	done

# Static IR drop with the bump model. TOP_IR_PARTITION_LOGIC_MW is the
# partition's placed power less its memories, when it is known.
TOP_IR_PARTITION_LOGIC_MW ?=
TOP_IR_MEMORY_MW          ?= 2.4
TOP_IR_DB                 ?= $(TOP_RESULTS)/$(TOP_STAGE).odb
top-ir:
	cd $(TOP_ROOT) && TOP_IR_ODB=$(TOP_IR_DB) TOP_IR_SDC=constraints/titania_acl_func.sdc \
	  TOP_IR_PARTITION_LIB=$(TOP_PARTITION_LIB_TYP) TOP_IR_OUT=$(TOP_REPORTS)/ir \
	  TOP_IR_PARTITION_LOGIC_MW=$(TOP_IR_PARTITION_LOGIC_MW) TOP_IR_MEMORY_MW=$(TOP_IR_MEMORY_MW) \
	  $(TOP_OPENROAD) scripts/top_ir.tcl

# Supply feed points of the revision for sign-off, from its power grid
TOP_BUMPS_FILE    = $(TOP_ROOT)/signoff/titania_acl_bumps_$(REVISION).toml
top-bumps: top-floorplan
	cd $(TOP_ROOT) && TOP_BUMPS_ODB=$(TOP_RESULTS)/2_floorplan.odb TOP_BUMPS_REVISION=$(REVISION) \
	  TOP_BUMPS_CONFIG=$(TOP_CONFIG) TOP_BUMPS_OUT=$(TOP_BUMPS_FILE) $(TOP_OPENROAD) scripts/top_bumps.tcl

top-early:
	cd $(TOP_ROOT) && signoff run signoff/titania_acl.toml -D revision=$(REVISION) \
	  --early $(TOP_RESULTS)/3_place.odb --out build/flow_top/early_top_$(REVISION)

top-clean:
	rm -rf $(TOP_WORK)

# Picture of the top: partitions, the spine's cells, pins and M6 straps
TOP_IMAGE         ?= $(TOP_ROOT)/runs/images/titania_acl_$(REVISION)_$(TOP_STAGE).png
.PHONY: top-image
top-image:
	mkdir -p $(dir $(TOP_IMAGE))
	IMAGE_DB=$(TOP_RESULTS)/$(TOP_STAGE).odb IMAGE_BOXES=$(TOP_IMAGE:.png=.txt) \
	  $(TOP_OPENROAD) $(TOP_ROOT)/flow/scripts/layout_image.tcl
	$(PYTHON_EXE) $(TOP_ROOT)/flow/scripts/layout_image.py $(TOP_IMAGE:.png=.txt) $(TOP_IMAGE) 2000 1000
	rm -f $(TOP_IMAGE:.png=.txt)

# Targets that sign-off does not measure, on the final database: SLVT share,
# channels, aspect ratio, orientation, pin sides, port-register insertion
# delay and clock-pin slew.
TOP_FINAL_DB       ?= $(TOP_RESULTS)/6_final.odb
.PHONY: top-final-check
top-final-check:
	cd $(TOP_ROOT) && FINAL_CHECK_LEVEL=top FINAL_CHECK_DB=$(TOP_FINAL_DB) \
	  FINAL_CHECK_SDC=$(TOP_FLOW_SDC) FINAL_CHECK_PARTITION_LIB=$(TOP_PARTITION_LIB_SLOW) \
	  REVISION=$(REVISION) \
	  $(TOP_OPENROAD) scripts/final_checks.tcl
