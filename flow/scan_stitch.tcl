# ============================================================================
# scan_stitch.tcl : eight scan chains stitched in placement order
# ============================================================================

# Each chain takes one horizontal band of the die with an equal share of the
# scan flops. It runs east along the lower half of its band and back west
# along the upper half, so it starts and ends at the west edge, where its
# scan_in and scan_out pins are. A DLLx1 lockup latch, transparent while
# the launching clock is low, goes wherever the chain passes to another
# clock.

source [file join [file dirname [info script]] scan.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set chains 8

# ----------------------------------------------------------------------------
# Scan flops by position
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x1_} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [clock_root $inst]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 940 "Only $count scan flops for $chains chains"
}
set flops [lsort -integer -index 2 $flops]

# ----------------------------------------------------------------------------
# Dead logic behind a port that a chain takes over
# ----------------------------------------------------------------------------

proc remove_dead_driver {net} {
  set block [ord::get_db_block]
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || [regexp {^(SDF|DFF|DHL|DLL|fake)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input [lsort -unique $inputs] {
    remove_dead_driver $input
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set band   [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set half  [expr {$length / 2}]
  set order [concat [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
                    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

  # Flops of other clocks (the APB front end, on pclk) sit at the west edge,
  # where the chain starts and ends. They go in one run after the first
  # core flop, so that the scan ports meet only core flops and the chain
  # changes clock twice at most.
  set core  {}
  set other {}
  foreach flop $order {
    if {[lindex $flop 3] eq "clk"} {
      lappend core $flop
    } else {
      lappend other $flop
    }
  }
  if {[llength $core] > 0 && [llength $other] > 0} {
    set lead 0
    while {$lead < [llength $core] - 1 \
           && [string match *stage1_q* [[lindex $core $lead 0] getName]]} {
      incr lead
    }
    set order [concat [lrange $core $lead $lead] $other [lreplace $core $lead $lead]]
  }

  # A synchronizer's first stage is metastable by design, so it may feed
  # neither the scan-out port nor a lockup latch. Such a flop trades places
  # with the nearest earlier flop of its clock that is not one.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $order $index]
    set next [lindex $order [expr {$index + 1}]]
    set ends [expr {$next eq "" || [lindex $next 3] ne [lindex $flop 3]}]
    if {!$ends || ![string match *stage1_q* [[lindex $flop 0] getName]]} {
      continue
    }
    for {set swap [expr {$index - 1}]} {$swap >= 0} {incr swap -1} {
      set candidate [lindex $order $swap]
      if {[lindex $candidate 3] ne [lindex $flop 3]} {
        break
      }
      if {![string match *stage1_q* [[lindex $candidate 0] getName]]} {
        set order [lreplace $order $swap $swap $flop]
        set order [lreplace $order $index $index $candidate]
        break
      }
    }
  }

  # Scan-in port to the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }

  set previous ""
  set link 0
  foreach flop $order {
    lassign $flop inst x y clock
    if {$previous ne "" && $clock ne [lindex $previous 3]} {
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$link"]
      $latch setLocation [lindex $previous 1] [lindex $previous 2]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_chain_${chain}_$link"]
      [$latch findITerm Q] connect $net
      incr lockups
      incr link
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $flop
  }

  # Last flop to the scan-out port, and away with what drove the port
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_dead_driver $old
  }
  $scan_out connect $net
  utl::info FLW 941 [format "Scan chain %d: %5d flops" $chain $length]
}
utl::info FLW 942 "Stitched $count scan flops in $chains chains with $lockups lockup latches"
global_connect
