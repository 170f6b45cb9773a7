# ============================================================================
# place.mk : placement settings of the uoq block
# ============================================================================

# Scan chains follow the global placement
export POST_GLOBAL_PLACE_TCL = $(UOQ_ROOT)/flow/scan_stitch.tcl
