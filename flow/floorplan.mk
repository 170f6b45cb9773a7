# ============================================================================
# floorplan.mk : floorplan, macro, pin and power grid settings
# ============================================================================

# Die from the first synthesis at 48% starting utilization, where
# utilization = (cell area + macro area) / (core area - keep-out area).
# First synthesis, HEAD_DEPTH 12: 5,089 um2 of cells and 14 x 234.08 um2 of
# macros need 17,430 um2 of free core. A 2:1 die of 198 x 99 um has a core
# of 195.804 x 96.93 um (whole sites and rows), less 1,502 um2 of keep-out:
# 17,477 um2, or 47.9%.
export DIE_AREA  = 0 0 198.0 99.0
export CORE_AREA = 1.08 1.08 196.884 98.01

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
