# ============================================================================
# scan_enable_off.tcl : first flop of scan chain 5 loses its scan enable
# ============================================================================

# Sourced by tests/sim/netlist.tcl on a good database. The chain is still
# connected, so only the shift simulation can find the fault.

set block [ord::get_db_block]

set flop ""
foreach iterm [[[$block findBTerm {scan_in[5]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set flop [$iterm getInst]
  }
}
if {$flop eq ""} {
  error "no flop on scan_in\[5\]"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_tie]
set low [odb::dbNet_create $block scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "Scan enable of [$flop getName] tied low"
