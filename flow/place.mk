# ============================================================================
# place.mk : placement settings of the uoq block
# ============================================================================

# Scan chains follow the global placement, and each port buffer moves to its
# pin (flow/port_buffers.tcl)
export POST_GLOBAL_PLACE_TCL = $(UOQ_ROOT)/flow/global_place_post.tcl

# Sign-off found slews up to 9% over the 0.32 ns limit at the far loads of
# long nets that repair had passed, so every repair from placement on aims
# 20% under the slew and capacitance limits
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
