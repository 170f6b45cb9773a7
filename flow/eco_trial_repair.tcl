# ============================================================================
# eco_trial_repair.tcl : release 1.0's ECO repair without its reroute
# ============================================================================

# eco.tcl runs as it is, up to its detailed routing. That command is
# replaced, so that the repaired layout is filled and written there, with
# its cells and connections as release 1.0 has them and without wires.
rename detailed_route ""
proc detailed_route {args} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(UOQ_ECO_SCRATCH)/repaired.odb
  exit
}

file mkdir $::env(UOQ_ECO_SCRATCH)
source [file join [file dirname [info script]] eco.tcl]
