# ============================================================================
# check_floorplan.tcl : floorplan and scan targets on a placed database
# ============================================================================

# Run by 'make check-floorplan' through ORFS's run target, which supplies
# the flow's settings. UOQ_DATABASE names the database. UOQ_CHECK_EDIT may
# name a Tcl file that edits the design in memory first, for the bad-input
# cases in tests/cases.

set failures 0
set checks   0

proc result {name ok detail} {
  incr ::checks
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Centre lines of a routed wire, {layer x0 y0 x1 y1} in database units, with
# each via as a point on its upper layer. One decoder serves every wire,
# because a new one for each wire, deleted after use, crashed the session
# on a routed block with a double free.
proc wire_segments {wire} {
  if {![info exists ::wire_decoder]} {
    set ::wire_decoder [odb::dbWireDecoder]
  }
  set decoder $::wire_decoder
  set segments {}
  $decoder begin $wire
  set layer ""
  set last  ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last  ""
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last eq ""} {
        set last $point
      }
      lappend segments [list $layer {*}$last {*}$point]
      set last $point
    } elseif {$op in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {$last ne ""} {
        lappend segments [list [[$via getTopLayer] getName] {*}$last {*}$last]
      }
      set layer [[$decoder getLayer] getName]
    }
  }
  return $segments
}

proc run_checks {} {
  set root [file normalize [file join [file dirname [info script]] ..]]
  source [file join $root flow geometry.tcl]

  foreach name {UOQ_DATABASE MAX_ROUTING_LAYER RESULTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  read_db $::env(UOQ_DATABASE)
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  if {[info exists ::env(UOQ_CHECK_EDIT)] && $::env(UOQ_CHECK_EDIT) ne ""} {
    puts "Editing the design with $::env(UOQ_CHECK_EDIT)"
    source $::env(UOQ_CHECK_EDIT)
  }
  puts "Checking $::env(UOQ_DATABASE)"

  # --------------------------------------------------------------------------
  # Utilization
  # --------------------------------------------------------------------------

  # Starting utilization is the synthesized cell area plus the macro area
  # over the core less the keep-out, at the specification's 48%
  set core [box_um [$block getCoreArea]]
  lassign $core core_llx core_lly core_urx core_ury
  lassign $::keepout kllx klly kurx kury
  set keepout_in_core [expr {(min($kurx, $core_urx) - max($kllx, $core_llx)) \
                               * (min($kury, $core_ury) - max($klly, $core_lly))}]
  set free [expr {($core_urx - $core_llx) * ($core_ury - $core_lly) - $keepout_in_core}]

  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  set macros     0
  set slvt       0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    switch [$master getType] {
      BLOCK {
        set macro_area [expr {$macro_area + $area}]
        incr macros
      }
      CORE {
        if {[string match DECAP* [$master getName]]} {
          continue
        }
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
          incr slvt
        }
      }
    }
  }

  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db [file join $::env(RESULTS_DIR) 1_synth.odb]
  set synth_area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  odb::dbDatabase_destroy $synth_db

  set start  [expr {100.0 * ($synth_area + $macro_area) / $free}]
  set placed [expr {100.0 * ($cell_area + $macro_area) / $free}]
  result utilization [expr {abs($start - 48.0) <= 2.0}] \
    [format "starting %.1f%% (target 48 +/- 2), synthesized cells %.0f um2, macros %.0f um2,\
      free core %.0f um2" $start $synth_area $macro_area $free]
  puts [format "      %-22s placed %.1f%%, %d cells, %.0f um2" "" $placed $cells $cell_area]

  # Instances as the specification counts them: standard cells without taps,
  # fill and decap, plus the macros
  puts [format "      %-22s instances %d (%d cells and %d macros), planned about 50,000" \
          "" [expr {$cells + $macros}] $cells $macros]
  result slvt_share [expr {$slvt <= 0.32 * $cells}] \
    [format "%d of %d cells SLVT (%.1f%%, at most 32%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]

  # --------------------------------------------------------------------------
  # Keep-out
  # --------------------------------------------------------------------------

  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
      lappend hard [box_um [$blockage getBBox]]
    }
  }
  set found [expr {[llength $hard] == 1 && [lindex $hard 0 2] >= $::die_width - 0.001 &&
                   [lindex $hard 0 1] <= 0.001}]
  if {$found} {
    lassign [lindex $hard 0] bllx blly burx bury
    set width_share  [expr {($burx - $bllx) / $::die_width}]
    set height_share [expr {($bury - $blly) / $::die_height}]
    set area_share   [expr {$width_share * $height_share}]
    set found [expr {abs($width_share - 0.30) <= 0.02 && abs($height_share - 0.27) <= 0.02}]
  }
  result keepout_blockage $found [expr {$found ? [format "%.1f%% x %.1f%% of the die at its\
      south-east corner, %.1f%% of the outline" [expr {100 * $width_share}] \
      [expr {100 * $height_share}] [expr {100 * $area_share}]] : "hard blockage $hard"}]

  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[overlaps [box_um $box] $::keepout] && [lsearch -exact $layers [[$box getTechLayer] getName]] < 0} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $layers} {
      lappend missing $layer
    }
  }
  result keepout_routing [expr {$missing eq {}}] \
    [expr {$missing eq {} ? "routing blockages on M1 to M9" : "no blockage on $missing"}]

  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $::keepout]} {
      lappend intruders [$inst getName]
    }
  }
  result keepout_cells [expr {$intruders eq {}}] \
    "[llength $intruders] instances over the keep-out [lrange $intruders 0 4]"

  set signal_shapes 0
  set grid_shapes   0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[overlaps [box_um $box] $::keepout]} {
            incr grid_shapes
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach segment [wire_segments $wire] {
        lassign [lmap value [lrange $segment 1 4] {expr {$value / double($dbu)}}] x0 y0 x1 y1
        set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                      [expr {max($x0, $x1) + 1e-3}] [expr {max($y0, $y1) + 1e-3}]]
        if {[overlaps $box $::keepout]} {
          incr signal_shapes
        }
      }
    }
  }
  result keepout_wires [expr {$signal_shapes == 0 && $grid_shapes == 0}] \
    "$signal_shapes signal and $grid_shapes grid shapes over the keep-out"

  # --------------------------------------------------------------------------
  # Bumps
  # --------------------------------------------------------------------------

  set view [open [file join $root views uoq_bumps.txt] r]
  set bumps {}
  foreach line [split [read $view] \n] {
    if {[regexp {^\s*(VDD|VSS)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line - net x y pad]} {
      lappend bumps [list $net $x $y $pad]
    } elseif {![regexp {^\s*(#.*)?$} $line]} {
      close $view
      error "unreadable bump view line: $line"
    }
  }
  close $view
  if {$bumps eq {}} {
    error "the bump view holds no bump"
  }

  set straps {VDD {} VSS {}}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          dict lappend straps $net [box_um $box]
        }
      }
    }
  }
  set bad_bumps {}
  foreach bump $bumps {
    lassign $bump net x y pad
    set half [expr {$pad / 2.0}]
    set pad_box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    set under 0
    foreach strap [dict get $straps $net] {
      if {[overlaps $strap $pad_box]} {
        incr under
      }
    }
    if {[overlaps $pad_box $::keepout] || [lindex $pad_box 0] < 0 || [lindex $pad_box 1] < 0 ||
        [lindex $pad_box 2] > $::die_width || [lindex $pad_box 3] > $::die_height || $under == 0} {
      lappend bad_bumps "$net ($x, $y)"
    }
  }
  result bumps [expr {$bad_bumps eq {}}] [expr {$bad_bumps eq {} ?
    "[llength $bumps] bumps inside the die, clear of the keep-out, each over an M9 strap of its net" :
    "off the die, over the keep-out or without a strap: $bad_bumps"}]

  # --------------------------------------------------------------------------
  # Pins
  # --------------------------------------------------------------------------

  set sides {
    fetch_* north  clk north  rst_n north
    dec_* east  uop_* east
    ren_* south  redir_* south
    apb_* west  pclk west  presetn west  tap_* west  tck west  trst_n west  scan_* west
  }
  set wrong {}
  set unplaced {}
  set extent [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $sides {
      if {[string match $pattern $name]} {
        set side $edge
        break
      }
    }
    set pins [$bterm getBPins]
    if {$pins eq {} || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      lappend unplaced $name
      continue
    }
    lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
    set at ""
    if {$y1 >= $::die_height - 0.001} { set at north }
    if {$y0 <= 0.001}                 { set at south }
    if {$x1 >= $::die_width - 0.001}  { set at east }
    if {$x0 <= 0.001}                 { set at west }
    if {$side eq "" || $at ne $side || [overlaps [list $x0 $y0 $x1 $y1] $::keepout]} {
      lappend wrong "$name ($at)"
    }
    set prefix [lindex [split $name _] 0]
    set along [expr {$at in {north south} ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
    if {![dict exists $extent $prefix]} {
      dict set extent $prefix [list $along $along]
    }
    lassign [dict get $extent $prefix] low high
    dict set extent $prefix [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
  }
  result pin_sides [expr {$wrong eq {} && $unplaced eq {}}] [expr {$wrong eq {} && $unplaced eq {} ?
    "every port on its interface's edge, none beside the keep-out" :
    "[llength $wrong] misplaced [lrange $wrong 0 5], [llength $unplaced] unplaced [lrange $unplaced 0 5]"}]

  set order_ok [expr {[dict exists $extent dec] && [dict exists $extent uop] &&
                      [lindex [dict get $extent dec] 0] > [lindex [dict get $extent uop] 1]}]
  set centre [expr {$::die_width / 2.0}]
  foreach name {clk rst_n} {
    set box [box_um [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]]
    if {abs(([lindex $box 0] + [lindex $box 2]) / 2.0 - $centre) > 0.05 * $::die_width} {
      set order_ok 0
    }
  }
  result pin_order $order_ok "decoder windows above micro-ops on the east edge, clk and rst_n at the north centre"

  # --------------------------------------------------------------------------
  # Macros
  # --------------------------------------------------------------------------

  set macros 0
  set bad_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    incr macros
    if {[$inst getOrient] ni {R0 MY}} {
      lappend bad_macros "[$inst getName] [$inst getOrient]"
    }
  }
  result macro_orientation [expr {$macros == 14 && $bad_macros eq {}}] \
    [expr {$bad_macros eq {} ? "$macros macros, all R0 or MY" : "$macros macros, turned: $bad_macros"}]

  # --------------------------------------------------------------------------
  # Routing layers
  # --------------------------------------------------------------------------

  set top [$tech findLayer M7]
  set setting [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  set high_signal 0
  set high_pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach segment [wire_segments $wire] {
        if {[[$tech findLayer [lindex $segment 0]] getRoutingLevel] > [$top getRoutingLevel]} {
          incr high_signal
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
          lappend high_pins [$bterm getName]
        }
      }
    }
  }
  set foreign {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[[$box getTechLayer] getName] in {M8 M9}} {
          lappend foreign [$net getName]
        }
      }
    }
  }
  set ok [expr {$setting ne "NULL" && [$setting getRoutingLevel] <= [$top getRoutingLevel] &&
                $high_signal == 0 && $high_pins eq {} && $foreign eq {}}]
  result routing_layers $ok "top signal layer $::env(MAX_ROUTING_LAYER),\
    $high_signal signal shapes and [llength $high_pins] pins above M7,\
    [llength [lsort -unique $foreign]] signal nets on M8 or M9"

  # --------------------------------------------------------------------------
  # Scan chains
  # --------------------------------------------------------------------------

  source [file join $root flow scan.tcl]
  set scan_flops [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] 0
    }
  }

  # From a net, the scan inputs and scan-out port reached through buffers,
  # inverters and lockup latches, and whether a latch was passed
  proc reach {net} {
    set found {}
    set latch 0
    set queue [list $net]
    set seen [dict create]
    while {$queue ne {}} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master] ||
                  ([regexp {^DLL} $master] && $pin eq "D")} {
          if {[regexp {^DLL} $master]} {
            set latch 1
          }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        }
      }
    }
    return [list $found $latch]
  }

  set lengths {}
  set chain_faults {}
  set lockups 0
  set crossings 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$chain\] drives nothing"
      lappend lengths 0
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clock ""
    while 1 {
      lassign [reach $net] found latch
      if {[llength $found] != 1} {
        lappend chain_faults "chain $chain forks or breaks after $length flops ([llength $found] successors)"
        break
      }
      lassign [lindex $found 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          lappend chain_faults "chain $chain ends at $object"
        }
        break
      }
      set name [$object getName]
      if {[dict get $scan_flops $name]} {
        lappend chain_faults "$name is on two chains"
        break
      }
      dict set scan_flops $name 1
      incr length
      set next_clock [clock_root $object]
      if {$clock ne "" && $next_clock ne $clock} {
        incr crossings
        if {$latch} {
          incr lockups
        } else {
          lappend chain_faults "chain $chain passes from $clock to $next_clock without a lockup latch at $name"
        }
      }
      set clock $next_clock
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend chain_faults "$name has no output net"
        break
      }
    }
    lappend lengths $length
  }
  set off_chain 0
  dict for {name on} $scan_flops {
    if {!$on} {
      incr off_chain
    }
  }
  set total [tcl::mathop::+ {*}$lengths]
  set mean  [expr {$total / 8.0}]
  set longest [lindex [lsort -integer $lengths] end]
  set balanced [expr {$mean > 0 && $longest <= 1.05 * $mean}]
  result scan_chains [expr {[dict size $scan_flops] > 0 && $chain_faults eq {} && $off_chain == 0}] \
    [expr {$chain_faults eq {} ? "8 chains, $total of [dict size $scan_flops] scan flops,\
      $crossings clock crossings, each behind a lockup latch" :
      "[lrange $chain_faults 0 3], $off_chain scan flops on no chain"}]
  result scan_balance $balanced [format "lengths %s, longest %d, %.2f%% over the mean (at most 5%%)" \
    $lengths $longest [expr {$mean > 0 ? 100.0 * ($longest - $mean) / $mean : 0}]]
}

if {[catch run_checks message]} {
  puts "FAIL  cannot run: $message"
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures of $checks checks failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $checks checks"
