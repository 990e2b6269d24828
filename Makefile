# ============================================================================
# Makefile
# Titania-ACL build, checks and sign-off
# ============================================================================

SHELL       := /bin/bash
PYTHON_TEST ?= python3
THREADS     ?= 4

include flow/partition.mk
include flow/top.mk
include flow/handoff.mk
include eco/reset_ports/eco.mk

.PHONY: all ci model model-test bench signoff clean-ci

all: partition-abstract top-final

# ----------------------------------------------------------------------------
# Reference and protocol models
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON_TEST) -m pytest -q model

# Murphi models, outside CI; rumur comes from the distribution
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/run_murphi.sh

# ----------------------------------------------------------------------------
# Testbench through the sign-off command
# ----------------------------------------------------------------------------

bench:
	signoff run signoff/acl_partition.toml --only lock,design,bench --out build/signoff/bench_partition
	signoff run signoff/titania_acl.toml --only lock,design,bench --out build/signoff/bench_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_THREADS ?= 12
CI_STEPS    = 9

ci: clean-ci
	@scripts/ci_step.sh model_test $(MAKE) --no-print-directory model-test PYTHON_TEST=$(PYTHON_TEST)
	@scripts/ci_step.sh function_partition signoff run signoff/acl_partition.toml -j $(CI_THREADS) \
	  --only lock,design,bench,coverage,mutants --out build/ci/function_partition
	@scripts/ci_step.sh function_top bash -c "$(MAKE) --no-print-directory eco-source && \
	  signoff run signoff/titania_acl_eco.toml -j $(CI_THREADS) \
	  --only lock,design,bench,coverage,mutants --out build/ci/function_top"
	@scripts/ci_step.sh partition_place $(MAKE) --no-print-directory partition-place PARTITION_CORES=8
	@scripts/ci_step.sh partition_check $(MAKE) --no-print-directory partition-check PARTITION_CORES=8
	@scripts/ci_step.sh partition_early signoff run signoff/acl_partition.toml -j $(CI_THREADS) \
	  --early $(PARTITION_RESULTS)/3_place.odb --out build/ci/early_partition
	@scripts/ci_step.sh partition_views $(MAKE) --no-print-directory partition-views \
	  PARTITION_VIEW_STAGE=3_place PARTITION_CORES=8
	@scripts/ci_step.sh top_synth $(MAKE) --no-print-directory top-synth TOP_THREADS=8
	@scripts/ci_step.sh top_early signoff run signoff/titania_acl.toml -j $(CI_THREADS) \
	  --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/early_top
	@scripts/ci_summary.sh $(CI_STEPS)

clean-ci:
	rm -rf build/ci

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# Every level from the committed files to GDS, the top's ECO stages on its
# routed database, then the sign-off command and the project's own scripts,
# and last the hand-off views into build/handoff/$(REVISION). The top is
# signed off and checked as the reset-gate ECO, its route repair and its
# clock-net clearance leave it (eco/reset_ports).
# Stages whose inputs have not changed are kept (scripts/keyed_stage.sh).
# The flow runs on a fixed 8 threads, so that its results repeat. A step
# that fails is reported and the rest go on.
RELEASE_THREADS = 8
RELEASE_STEPS   = 16
RELEASE         = STEP_DIR=build/release/$(REVISION) scripts/ci_step.sh

signoff:
	rm -rf build/release/$(REVISION)
	@$(RELEASE) partition_flow $(MAKE) --no-print-directory partition-abstract \
	  PARTITION_CORES=$(RELEASE_THREADS)
	@$(MAKE) --no-print-directory -j2 release-partition-checks release-top-flow
	@$(RELEASE) signoff_top signoff run signoff/titania_acl_eco.toml -D revision=$(REVISION) \
	  -j $(RELEASE_THREADS) --record
	@$(RELEASE) top_final_check $(MAKE) --no-print-directory top-final-check \
	  TOP_FINAL_DB=$(ECO_RESULTS)/6_final.odb TOP_THREADS=$(RELEASE_THREADS)
	@$(RELEASE) top_ir $(MAKE) --no-print-directory top-ir TOP_IR_DB=$(ECO_RESULTS)/6_final.odb \
	  TOP_THREADS=$(RELEASE_THREADS)
	@$(RELEASE) scan_flush $(MAKE) --no-print-directory scan-flush SCAN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v
	@$(RELEASE) flat_timing $(MAKE) --no-print-directory flat-timing \
	  FLAT_TOP_OUT=build/signoff/titania_acl_eco-$(REVISION)
	@$(RELEASE) reset_xcheck $(MAKE) --no-print-directory reset-xcheck RESET_XCHECK_RTL=$(ECO_SOURCE)/rtl
	@$(RELEASE) handoff $(MAKE) --no-print-directory handoff \
	  HANDOFF_THREADS=$(RELEASE_THREADS)
	@STEP_DIR=build/release/$(REVISION) scripts/ci_summary.sh $(RELEASE_STEPS)

# Once the partition's views exist, its sign-off and own checks run beside
# the top's flow, on fewer threads, since they decide nothing the top uses.
# The top's sign-off waits for both, because its levels check reads the
# partition's. Each flow call is serial (-j1): the flow's own make runs the
# listed stages in order, and a second job would start fill beside the
# detailed route, as it did on the release run of 13cf933.
RELEASE_CHECK_THREADS = 6

.PHONY: release-partition-checks release-top-flow
release-partition-checks:
	@$(RELEASE) signoff_partition signoff run signoff/acl_partition.toml -D revision=$(REVISION) \
	  -j $(RELEASE_CHECK_THREADS) --record
	@$(RELEASE) partition_final_check $(MAKE) -j1 --no-print-directory partition-final-check \
	  PARTITION_CORES=$(RELEASE_CHECK_THREADS)
	@$(RELEASE) partition_ir $(MAKE) -j1 --no-print-directory partition-ir PARTITION_STAGE=6_final \
	  PARTITION_CORES=$(RELEASE_CHECK_THREADS)

release-top-flow:
	@$(RELEASE) top_flow $(MAKE) -j1 --no-print-directory top-final TOP_THREADS=$(RELEASE_THREADS)
	@$(RELEASE) top_eco $(MAKE) -j1 --no-print-directory top-eco TOP_THREADS=$(RELEASE_THREADS)
	@$(RELEASE) eco_reset $(MAKE) -j1 --no-print-directory eco-reset TOP_THREADS=$(RELEASE_THREADS)
	@$(RELEASE) eco_repair $(MAKE) -j1 --no-print-directory eco-repair TOP_THREADS=$(RELEASE_THREADS)
	@$(RELEASE) eco_clock $(MAKE) -j1 --no-print-directory eco-clock TOP_THREADS=$(RELEASE_THREADS)

# ----------------------------------------------------------------------------
# Flat timing and four-state reset check
# ----------------------------------------------------------------------------

# Whole sign-off runs of both levels, in their default folders
FLAT_PARTITION_OUT ?= build/signoff/acl_partition-$(REVISION)
FLAT_TOP_OUT       ?= build/signoff/titania_acl-$(REVISION)

.PHONY: flat-timing reset-xcheck
flat-timing:
	scripts/flat_timing.sh --partition $(FLAT_PARTITION_OUT) --top $(FLAT_TOP_OUT) \
	  --out build/flat_timing/$(REVISION) --threads $(THREADS)

# Icarus 13 or later, which the machine provides; the distribution's 12
# cannot parse the RTL's labelled assertions.
RESET_XCHECK_RTL ?= rtl
reset-xcheck:
	scripts/reset_xcheck.sh --rtl $(RESET_XCHECK_RTL) --out build/reset_xcheck/$(REVISION)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# Final netlists of both levels; the top links in the partition's
SCAN_PARTITION_NETLIST ?= $(PARTITION_RESULTS)/6_final.v
SCAN_TOP_NETLIST       ?= $(TOP_RESULTS)/6_final.v

.PHONY: scan-flush
scan-flush:
	scripts/scan_flush.sh --partition $(SCAN_PARTITION_NETLIST) --top $(SCAN_TOP_NETLIST) \
	  --out build/scan_flush/$(REVISION)
