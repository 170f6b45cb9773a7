# ============================================================================
# cts_macros.tcl : macro clock pins off the net before the tree
# ============================================================================

# The tree builder would put the macros on a tree of their own, balanced
# apart from the registers. Their clock pins are taken off the clock net
# here and joined to the register tree by cts_repair.tcl.
set block [ord::get_db_block]

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in {rclk wclk}} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 960 "[llength $::macro_clock_pins] macro clock pins held out of the tree"
