# ============================================================================
# route.mk : global and detailed routing, fill and final settings
# ============================================================================

# Signals route on M1 to M7, and M8 and M9 carry only the power grid
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export PRE_GLOBAL_ROUTE_TCL  = $(UOQ_ROOT)/flow/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(UOQ_ROOT)/flow/grt_report.tcl

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021)
export PRE_FINAL_REPORT_TCL = $(UOQ_ROOT)/flow/final_layers.tcl
