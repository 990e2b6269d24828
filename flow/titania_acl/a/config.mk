# ============================================================================
# config.mk
# Top level, revision a outline
# ============================================================================

# Four 192 um partitions and five 9.984 um channels across, so that every
# partition sits on the M5 track grid, two 168 um rows, the 40 um spine and
# two 10 um channels up.
export REVISION    = a
export TOP_WIDTH   = 817.92
export TOP_HEIGHT  = 396

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
