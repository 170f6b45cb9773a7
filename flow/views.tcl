# ============================================================================
# views.tcl : abstract, timing model and parasitics of one corner
# ============================================================================

# One session for each corner: with both loaded, the fast model takes the
# slow clock-to-output times
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
set views  $::env(UOQ_VIEWS)
read_db $::env(UOQ_VIEWS_SOURCE)/6_final.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the final report's SPEF is
# the view of each corner
set spef $views/uoq_$corner.spef
file copy -force $::env(UOQ_VIEWS_SOURCE)/6_final.spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model must not hold the port drivers, because write_timing_model adds
# the clock port's driver delay to every arc. The integrating level times
# its own drivers.
rename set_driving_cell ""
proc set_driving_cell {args} {}

set ::clock_tree_built 1
source $::env(UOQ_VIEWS_SDC)

# A load set after the parasitics is only timed once they are read again
read_spef $spef
write_timing_model -library_name uoq_$corner -cell_name uoq $views/uoq_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/uoq.lef
}
