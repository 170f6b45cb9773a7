# ============================================================================
# pins.tcl : block pins placed by interface on their die edges
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# Ports of one interface, in bus-bit order
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  if {$names eq {}} {
    utl::error FLW 901 "No port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Spread ports evenly over [low, high] along one edge, alternating between the
# given layers, each pin on a track of its own layer
proc place_side {side layers names low high} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set count [llength $names]
  set step  [expr {($high - $low) / $count}]
  set last  [dict create]

  for {set index 0} {$index < $count} {incr index} {
    set name  [lindex $names $index]
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid  [$block findTrackGrid $layer]
    set width [expr {[$layer getWidth] / double($dbu)}]

    # Snap to the layer's tracks and never reuse one
    if {$side in {north south}} {
      lassign [$grid getGridPatternX 0] origin - pitch
    } else {
      lassign [$grid getGridPatternY 0] origin - pitch
    }
    set target [expr {round(($low + ($index + 0.5) * $step) * $dbu)}]
    set track  [expr {round(double($target - $origin) / $pitch)}]
    if {[dict exists $last [$layer getName]] && $track <= [dict get $last [$layer getName]]} {
      set track [expr {[dict get $last [$layer getName]] + 1}]
    }
    dict set last [$layer getName] $track
    set along [expr {($origin + $track * $pitch) / double($dbu)}]

    # Pins are 0.24 um long, centred 0.12 um inside the die edge
    switch $side {
      north {set location [list $along [expr {$::die_height - 0.12}]]; set size [list $width 0.24]}
      south {set location [list $along 0.12];                        set size [list $width 0.24]}
      east  {set location [list [expr {$::die_width - 0.12}] $along];  set size [list 0.24 $width]}
      west  {set location [list 0.12 $along];                        set size [list 0.24 $width]}
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size
  }
}

# ----------------------------------------------------------------------------
# North: fetch, each byte-queue slice above its macro pair
# ----------------------------------------------------------------------------

set north_layers {M5}
set fetch_bytes [ports fetch_bytes*]
place_side north $north_layers [lrange $fetch_bytes 0 63] \
  [pair_llx 0] [expr {[pair_llx 0] + $::pair_pitch}]
place_side north $north_layers [lrange $fetch_bytes 64 127] \
  [pair_llx 1] [expr {[pair_llx 1] + $::pair_pitch}]
place_side north $north_layers \
  [concat [ports fetch_start*] [ports fetch_end*] [ports fetch_taken*] [ports fetch_tag*]] \
  [pair_llx 2] [expr {[pair_llx 2] + $::pair_pitch}]
place_side north $north_layers \
  [concat [ports fetch_valid] [ports fetch_thread] [ports fetch_epoch*] [ports fetch_stall*] \
     [ports fetch_ready*] [ports fetch_pick] [ports fetch_reset]] \
  [pair_llx 3] [expr {[pair_llx 3] + 12.0}]

# Clock and reset at the centre, one layer up to stay clear of the fetch pins
place_side north {M7} {clk rst_n} \
  [expr {$::die_width / 2.0 - 0.5}] [expr {$::die_width / 2.0 + 0.5}]

# ----------------------------------------------------------------------------
# East: decoder windows above, micro-ops below, none beside the keep-out
# ----------------------------------------------------------------------------

set east_layers {M4 M6}
set dec_ports [concat [ports dec_valid*] [ports dec_thread] [ports dec_epoch*] \
                 [ports dec_window*] [ports dec_len*] [ports dec_taken*] [ports dec_tag*]]
set uop_ports [concat [ports uop_valid*] [ports uop_thread] [ports uop_epoch*] [ports uop_data*]]

# Split the edge above the keep-out in proportion to the pin counts
set east_low  [expr {$::keepout_ury + 1.0}]
set east_high [expr {$::core_ury - 1.0}]
set east_cut  [expr {$east_low + ($east_high - $east_low) * [llength $uop_ports] \
                       / double([llength $uop_ports] + [llength $dec_ports])}]
place_side east $east_layers $uop_ports $east_low $east_cut
place_side east $east_layers $dec_ports $east_cut $east_high

# ----------------------------------------------------------------------------
# South: rename slots and redirects, west of the keep-out
# ----------------------------------------------------------------------------

set south_ports {}
foreach slot {0 1 2 3 4 5} {
  lappend south_ports "ren_valid\[$slot\]"
  for {set bit [expr {$slot * 72}]} {$bit < ($slot + 1) * 72} {incr bit} {
    lappend south_ports "ren_slot\[$bit\]"
  }
}
set south_ports [concat $south_ports [ports ren_credit*] [ports ren_reset] \
                   [ports redir_valid] [ports redir_thread]]
place_side south {M5} $south_ports [expr {$::core_llx + 1.0}] [expr {$::keepout_llx - 1.0}]

# ----------------------------------------------------------------------------
# West: APB, TAP and one scan-in and scan-out pair at each chain's band
# ----------------------------------------------------------------------------

set west_mid [expr {$::die_height / 2.0}]
place_side west {M4} [concat pclk presetn [ports apb_*]] \
  [expr {$west_mid - 2.0}] [expr {$west_mid + 20.0}]
place_side west {M4} [concat tck trst_n [ports tap_*]] \
  [expr {$west_mid - 8.0}] [expr {$west_mid - 4.0}]
place_side west {M4} [ports scan_en] [expr {$west_mid - 12.0}] [expr {$west_mid - 11.0}]
place_side west {M4} [ports scan_mode] [expr {$west_mid - 13.0}] [expr {$west_mid - 12.0}]

set band_height [expr {($::core_ury - $::core_lly) / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  set centre [expr {$::core_lly + ($chain + 0.5) * $band_height}]
  place_side west {M6} [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    [expr {$centre - 0.5}] [expr {$centre + 0.5}]
}
