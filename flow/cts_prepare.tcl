# ============================================================================
# cts_prepare.tcl : scan port buffers and macro clock pins before the tree
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------------

# The scan ports are joined to their chains after the port buffering, so
# each still meets a flop directly. They get a buffer like every other port,
# because hold repair cannot delay a path on the port's own net and stalled
# on the scan inputs without one.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set pins [$net getITerms]
  if {[llength $pins] == 1} {
    set master [[[lindex $pins 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      continue
    }
  }

  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set inner  [odb::dbNet_create $block port_net_$name]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }

  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
utl::info FLW 964 "$buffered scan ports buffered"

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, balanced
# apart from the registers. Their clock pins are taken off the clock net
# here and joined to the register tree by cts_repair.tcl.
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
