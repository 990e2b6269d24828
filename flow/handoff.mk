# ============================================================================
# handoff.mk
# Pin tables, committed abstracts and hand-off views
# ============================================================================

HANDOFF_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_THREADS  ?= 4
HANDOFF_OPENROAD  = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

.PHONY: pin-tables pin-check

# ----------------------------------------------------------------------------
# Pin tables
# ----------------------------------------------------------------------------

# Tables of the revision's databases, final ones by default. The committed
# tables in doc/pins are written with PIN_TABLE_DIR left as it is.
PIN_PARTITION_STAGE ?= 6_final
PIN_TOP_STAGE       ?= 6_final
PIN_PARTITION_DB    ?= $(PARTITION_RESULTS)/$(PIN_PARTITION_STAGE).odb
PIN_TOP_DB          ?= $(TOP_RESULTS)/$(PIN_TOP_STAGE).odb
PIN_TABLE_DIR       ?= $(HANDOFF_ROOT)/doc/pins

# $(call pin_table,database,table,level)
pin_table = PIN_TABLE_DB=$(1) PIN_TABLE_OUT=$(2) PIN_TABLE_LEVEL=$(3) PIN_TABLE_REVISION=$(REVISION) \
            $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/pin_table.tcl

pin-tables:
	$(call pin_table,$(PIN_PARTITION_DB),$(PIN_TABLE_DIR)/acl_partition_$(REVISION).rst,acl_partition)
	$(call pin_table,$(PIN_TOP_DB),$(PIN_TABLE_DIR)/titania_acl_$(REVISION).rst,titania_acl)

# West, east and south pins of the revision's databases against revision
# a's committed tables, at both levels. PIN_REFERENCE_DIR=build/pins/a
# compares with revision a's databases instead, once make pin-check
# REVISION=a has written their tables there.
PIN_CHECK_DIR       = $(HANDOFF_ROOT)/build/pins/$(REVISION)
PIN_REFERENCE_DIR  ?= $(HANDOFF_ROOT)/doc/pins

pin-check:
	$(MAKE) --no-print-directory pin-tables PIN_TABLE_DIR=$(PIN_CHECK_DIR)
	status=0; \
	for level in acl_partition titania_acl; do \
	  tclsh $(HANDOFF_ROOT)/scripts/pin_check.tcl $(PIN_REFERENCE_DIR)/$${level}_a.rst \
	    $(PIN_CHECK_DIR)/$${level}_$(REVISION).rst || status=1; \
	done; \
	exit $$status
