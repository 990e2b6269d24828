# ============================================================================
# config.mk
# Top level, revision b outline (north strip ceded)
# ============================================================================

# The rows are 162.06 um partitions, so the height is
# 10 + 162.06 + 40 + 162.06 + 10 um and the width stays that of revision a.
export REVISION    = b
export TOP_WIDTH   = 817.92
export TOP_HEIGHT  = 384.12

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
