# ============================================================================
# cts.mk : clock tree and post-tree repair settings
# ============================================================================

export LAYER_PARASITICS_FILE = $(UOQ_ROOT)/flow/parasitics.tcl

# One large LVT buffer for the whole tree keeps insertion delay short
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# The macro clock pins leave the tree builder before it runs and join the
# register tree after it, so each macro is clocked with its own registers
export PRE_CTS_TCL  = $(UOQ_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(UOQ_ROOT)/flow/cts_repair.tcl

# Timing is repaired in POST_CTS_TCL, once the port budgets follow the tree.
# SDC_FILE is unset by then, so the flow SDC goes under its own name.
export SKIP_CTS_REPAIR_TIMING = 1
export UOQ_FLOW_SDC           = $(SDC_FILE)

export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10
