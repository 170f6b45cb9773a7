# ============================================================================
# backend.mk : ORFS configuration of the clock tree, routing and final stages
# ============================================================================

# The placement stages read config.mk alone; the later stages add the clock
# tree and routing settings, so that placement does not change with them.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(UOQ_ROOT)/flow/cts.mk
include $(UOQ_ROOT)/flow/route.mk
