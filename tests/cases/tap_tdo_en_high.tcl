# ============================================================================
# tap_tdo_en_high.tcl : tap_tdo_en port tied high
# ============================================================================

# Sourced by tests/sim/netlist.tcl on a good database. The cell that drives
# the port is cut off, and a new tie-high cell drives the net instead.

set block [ord::get_db_block]
set net   [[$block findBTerm tap_tdo_en] getNet]

foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] tap_tdo_en_tie]
[$tie findITerm H] connect $net
puts "tap_tdo_en tied high"
