# ============================================================================
# scan_break.tcl : one link of scan chain 2 cut and tied low
# ============================================================================

# Sourced by tests/sim/netlist.tcl on a good database. The link into the
# hundredth element of chain 2 is moved to a new tie-low cell.

set block [ord::get_db_block]

# flop or lockup latch that a chain net feeds, with its chain pins
proc chain_load {net} {
  foreach iterm [$net getITerms] {
    set pin    [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI" && [string match SDF* $master]} {
      return [list [$iterm getInst] SI QN]
    }
    if {$pin eq "D" && [string match DLL* $master]} {
      return [list [$iterm getInst] D Q]
    }
  }
  error "scan chain ends at net [$net getName]"
}

set net [[$block findBTerm {scan_in[2]}] getNet]
for {set link 0} {$link < 99} {incr link} {
  lassign [chain_load $net] cell input output
  set net [[$cell findITerm $output] getNet]
}
lassign [chain_load $net] cell input output

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_break_tie]
set low [odb::dbNet_create $block scan_break_low]
[$tie findITerm L] connect $low
[$cell findITerm $input] disconnect
[$cell findITerm $input] connect $low
puts "Scan input of [$cell getName] tied low"
