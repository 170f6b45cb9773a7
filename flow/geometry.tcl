# ============================================================================
# geometry.tcl : floorplan numbers shared by the flow scripts
# ============================================================================

# Lengths are in um from the die's lower-left corner. Hooks are sourced
# inside procedures, so everything here is global.

lassign $::env(DIE_AREA) - - ::die_width ::die_height
lassign $::env(CORE_AREA) ::core_llx ::core_lly ::core_urx ::core_ury

set ::site_width 0.054
set ::row_height 0.27
set ::m4_pitch   0.048

# Grid snapping, rounded to the 1 nm manufacturing grid
proc snap_up {value origin step} {
  set steps [expr {ceil(($value - $origin) / $step - 1e-6)}]
  return [expr {round(($origin + $steps * $step) * 1000.0) / 1000.0}]
}

proc snap_down {value origin step} {
  set steps [expr {floor(($value - $origin) / $step + 1e-6)}]
  return [expr {round(($origin + $steps * $step) * 1000.0) / 1000.0}]
}

# ----------------------------------------------------------------------------
# Keep-out for the PLL at the south-east corner
# ----------------------------------------------------------------------------

# The north edge lies mid-row: on a row boundary, the rail there would
# reach into the keep-out and lose its vias to the blockage
set ::keepout_llx [snap_up [expr {$::die_width * (1.0 - $::env(UOQ_KEEPOUT_WIDTH))}] \
                     $::core_llx $::site_width]
set ::keepout_ury [snap_up [expr {$::die_height * $::env(UOQ_KEEPOUT_HEIGHT)}] \
                     [expr {$::core_lly + $::row_height / 2.0}] $::row_height]
set ::keepout [list $::keepout_llx 0.0 $::die_width $::keepout_ury]

# ----------------------------------------------------------------------------
# Bumps and top straps
# ----------------------------------------------------------------------------

set ::bump_pitch  50.0
set ::bump_offset 25.0
set ::bump_pad    16.0

# M8 and M9 carry no signals, so their straps are as wide as the deck allows
# (2 um) and 1.125 um apart, VDD and VSS alternating. A pair every eighth of
# the bump pitch keeps pairs centred on the bump rows and columns, so every
# 16 um pad covers two whole straps of its net.
set ::strap_width  2.0
set ::strap_pitch  [expr {$::bump_pitch / 8.0}]
set ::strap_offset [expr {$::strap_pitch / 4.0}]

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------

# fakeregfile_64x64, checked against its LEF by flow/macros.tcl
set ::macro_width  8.36
set ::macro_height 28.0

# A facing pair is two macros with their pin edges across one channel. The
# channel leaves 14.9 um rows between the 2 um halos, wide enough to get
# taps, and room for about five hold buffers on each macro input. Pairs
# stand back to back, and both offsets are whole sites.
set ::pair_channel 18.9
set ::pair_right   [snap_up [expr {$::macro_width + $::pair_channel}] 0.0 $::site_width]
set ::pair_pitch   [snap_up [expr {$::pair_right + $::macro_width}] 0.0 $::site_width]

# West band for APB, TAP, BIST and reset synchronizers, also tapped
set ::macro_llx [snap_up [expr {$::core_llx + 17.28}] $::core_llx $::site_width]

# Byte queues flush with the north core edge, micro-op banks one gap below,
# on the M4 track grid so that the macro pins are on track
set ::band_gap  10.8
set ::byteq_lly [snap_down [expr {$::core_ury - $::macro_height}] 0.0 $::m4_pitch]
set ::uopq_lly  [snap_down [expr {$::byteq_lly - $::band_gap - $::macro_height}] 0.0 $::m4_pitch]

proc pair_llx {pair} {
  return [expr {round(($::macro_llx + $pair * $::pair_pitch) * 1000.0) / 1000.0}]
}
