# ============================================================================
# netlist.tcl : simulation netlist from a placed or routed database
# ============================================================================

read_db $::env(UOQ_SIM_DATABASE)

# bad-input cases edit the design in memory
if {$::env(UOQ_SIM_EDIT) ne ""} {
  source $::env(UOQ_SIM_EDIT)
}

# Well taps, fillers and decaps have no function and no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(UOQ_SIM_NETLIST)
