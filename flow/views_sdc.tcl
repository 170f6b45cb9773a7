# ============================================================================
# views_sdc.tcl : constraints of one mode with a built tree
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] views_liberty.tcl]

set mode  $::env(UOQ_VIEWS_MODE)
set views $::env(UOQ_VIEWS)
read_db $::env(UOQ_VIEWS_SOURCE)/6_final.odb

# The port budgets need the clock arrival at every register, so the
# parasitics come first
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(UOQ_VIEWS_SOURCE)/6_final.spef
}

# With both corners loaded, each budget's reference pin is the register
# nearest the mean clock arrival at both, and every clock is propagated
set ::clock_tree_built 1
source $::env(UOQ_VIEWS_SDC_DIR)/uoq_$mode.sdc

write_sdc -no_timestamp $views/uoq_$mode.sdc
