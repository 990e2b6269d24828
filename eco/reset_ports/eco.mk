# ============================================================================
# eco.mk
# Reset gating of the handshake ports, an ECO on the routed top
# ============================================================================

# The frozen RTL, testbench and flow build the top's database as before.
# The ECO's RTL and testbench are a patched copy under build/eco, which
# its own synthesis (for sign-off's equivalence check) and sign-off
# configuration read, and eco.tcl edits the top's routed database into the
# flow variant reset_ports. repair.tcl routes the markers that the ECO's
# route leaves between two nets again, with both nets released, into the
# variant reset_ports_repair. clock.tcl gives the nets that the ECO released
# and routed beside a clock net their old wires back, moves the ECO's cell
# that stood on them and routes its nets again, into the variant
# reset_ports_clock, which sign-off, the own checks and the hand-off read.

ECO_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
ECO_HOME           = $(ECO_ROOT)/eco/reset_ports
ECO_PATCHES        = $(ECO_HOME)/rtl.patch $(ECO_HOME)/tb.patch
ECO_SOURCE         = $(ECO_ROOT)/build/eco/reset_ports/$(REVISION)
ECO_VARIANT        = reset_ports
ECO_RESET_RESULTS  = $(TOP_WORK)/results/asap7/titania_acl/$(ECO_VARIANT)
ECO_RESET_REPORTS  = $(TOP_WORK)/reports/asap7/titania_acl/$(ECO_VARIANT)
ECO_REPAIR_VARIANT = reset_ports_repair
ECO_REPAIR_RESULTS = $(TOP_WORK)/results/asap7/titania_acl/$(ECO_REPAIR_VARIANT)
ECO_CLOCK_VARIANT  = reset_ports_clock
ECO_RESULTS        = $(TOP_WORK)/results/asap7/titania_acl/$(ECO_CLOCK_VARIANT)
ECO_MODULE_FILES   = $(patsubst $(TOP_ROOT)/rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_MODULE_FILES))
ECO_MAKE           = $(TOP_MAKE) FLOW_VARIANT=$(ECO_VARIANT)
ECO_REPAIR_MAKE    = $(TOP_MAKE) FLOW_VARIANT=$(ECO_REPAIR_VARIANT)
ECO_CLOCK_MAKE     = $(TOP_MAKE) FLOW_VARIANT=$(ECO_CLOCK_VARIANT)

.PHONY: eco-source eco-synth eco-reset eco-reset-run eco-repair eco-repair-run eco-clock eco-clock-run

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# design.json of the copy names the patched files and the copy's include
# folder, so that sign-off's function checks run the patched RTL and
# testbench, while every file that no patch touches keeps its own path
ECO_PATCHED        = $(shell sed -n 's|^+++ b/||p' $(ECO_PATCHES))
ECO_PREFIX         = build/eco/reset_ports/$(REVISION)

eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed $(foreach file,$(ECO_PATCHED),-e 's#"$(file)"#"$(ECO_PREFIX)/$(file)"#') \
	    -e 's#"tb"#"$(ECO_PREFIX)/tb"#' \
	  $(ECO_ROOT)/design.json > $(ECO_SOURCE)/design.json

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Synthesis of the patched RTL, the reference of sign-off's equivalence check
eco-synth: eco-source
	$(KEYED) $(TOP_KEYS)/eco_synth.key $(ECO_RESET_RESULTS)/1_2_yosys.v \
	  $(ECO_MODULE_FILES) $(TOP_FLOW_SDC) $(TOP_VIEW_FILES) \
	  $(TOP_HOOKS)/config.mk $(TOP_CONFIG) -- \
	  $(ECO_MAKE) TOP_RTL="$(ECO_MODULE_FILES)" do-yosys-canonicalize do-yosys do-1_synth

# The gates on the top's routed and repaired database, then the flow's final
# report and GDS of the variant
eco-reset: top-eco eco-synth
	$(KEYED) $(TOP_KEYS)/eco_reset.key $(ECO_RESET_RESULTS)/6_final.gds \
	  $(TOP_KEYS)/eco.key $(TOP_KEYS)/eco_synth.key $(ECO_HOME)/eco.tcl \
	  $(addprefix $(TOP_HOOKS)/,eco_timing.tcl eco_route.tcl eco_drt.tcl eco_reroute.tcl eco_finish.tcl) \
	  $(TOP_MODE_SDCS) -- \
	  $(MAKE) --no-print-directory eco-reset-run

eco-reset-run:
	rm -f $(ECO_RESET_RESULTS)/6_1_fill.odb $(ECO_RESET_RESULTS)/6_final.*
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESET_RESULTS)/6_1_fill.sdc
	ECO_START_DB=$(TOP_RESULTS)/6_final.odb $(ECO_MAKE) run RUN_LOG_NAME_STEM=6_eco_reset \
	  RUN_SCRIPT=$(ECO_HOME)/eco.tcl
	$(ECO_MAKE) do-6_report do-gds

# The markers that the ECO's route left between two nets, routed again
# from the ECO's finished database with both nets released, then the flow's
# final report and GDS of the variant
eco-repair: eco-reset
	$(KEYED) $(TOP_KEYS)/eco_repair.key $(ECO_REPAIR_RESULTS)/6_final.gds \
	  $(TOP_KEYS)/eco_reset.key $(ECO_HOME)/repair.tcl \
	  $(addprefix $(TOP_HOOKS)/,eco_timing.tcl eco_drt.tcl eco_reroute.tcl eco_finish.tcl) \
	  $(TOP_MODE_SDCS) -- \
	  $(MAKE) --no-print-directory eco-repair-run

eco-repair-run:
	mkdir -p $(ECO_REPAIR_RESULTS)
	rm -f $(ECO_REPAIR_RESULTS)/6_1_fill.odb $(ECO_REPAIR_RESULTS)/6_final.*
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_REPAIR_RESULTS)/6_1_fill.sdc
	ECO_REPAIR_START_DB=$(ECO_RESET_RESULTS)/6_final.odb \
	ECO_REPAIR_ADDED=$(ECO_RESET_REPORTS)/6_eco_reset.rpt \
	  $(ECO_REPAIR_MAKE) run RUN_LOG_NAME_STEM=6_eco_repair RUN_SCRIPT=$(ECO_HOME)/repair.tcl
	$(ECO_REPAIR_MAKE) do-6_report do-gds

# The released nets that the ECO's route brought beside a clock net, given
# their wires from before the ECO (the top's routed database), the ECO's
# cells that stood on them moved to free sites and their nets routed again,
# then the flow's final report and GDS of the variant
eco-clock: eco-repair
	$(KEYED) $(TOP_KEYS)/eco_clock.key $(ECO_RESULTS)/6_final.gds \
	  $(TOP_KEYS)/eco_repair.key $(ECO_HOME)/clock.tcl $(ECO_HOME)/checker.tcl \
	  $(addprefix $(TOP_HOOKS)/,eco_timing.tcl eco_drt.tcl eco_reroute.tcl eco_finish.tcl) \
	  $(TOP_MODE_SDCS) -- \
	  $(MAKE) --no-print-directory eco-clock-run

eco-clock-run:
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.*
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	ECO_CLOCK_START_DB=$(ECO_REPAIR_RESULTS)/6_final.odb \
	ECO_CLOCK_BASE_DB=$(TOP_RESULTS)/6_final.odb \
	ECO_CLOCK_ADDED=$(ECO_RESET_REPORTS)/6_eco_reset.rpt \
	  $(ECO_CLOCK_MAKE) run RUN_LOG_NAME_STEM=6_eco_clock RUN_SCRIPT=$(ECO_HOME)/clock.tcl
	$(ECO_CLOCK_MAKE) do-6_report do-gds
