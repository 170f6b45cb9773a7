# ============================================================================
# floorplan.mk : floorplan, macro, pin and power grid settings
# ============================================================================

# Die from the synthesis at the chosen head depth (16) and 48% starting
# utilization, where utilization = (cell area + macro area) / (core area -
# keep-out area). Synthesis gives 5,688 um2 of cells, and the 14 macros take
# 14 x 234.08 um2, so the core needs 18,677 um2 free. A 2:1 die of
# 204.6 x 102.3 um has a core of 202.392 x 100.17 um (whole sites and rows)
# less the 1,601 um2 of keep-out inside it: 18,672 um2, or 48.0%.
export DIE_AREA  = 0 0 204.6 102.3
export CORE_AREA = 1.08 1.08 203.472 101.25

# Keep-out for the core's digital PLL at the south-east corner, as fractions
# of the die width and height
export UOQ_KEEPOUT_WIDTH  = 0.30
export UOQ_KEEPOUT_HEIGHT = 0.27

export FOOTPRINT_TCL       = $(UOQ_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(UOQ_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(UOQ_ROOT)/flow/macros.tcl
export PDN_TCL             = $(UOQ_ROOT)/flow/pdn.tcl

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
