# ============================================================================
# macros.tcl : byte-queue and micro-op bank macros in facing pairs
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Pair k holds bank k of thread 0 at its west side, mirrored so its pins
# face east, and bank k of thread 1 at its east side. The byte queues fill
# the north band and the micro-op banks the middle band.
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeregfile_64x64"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_(byteq|uopq)([01])[./]u_bank([0-3])[./]u_ram$} $name - queue thread bank]} {
    utl::error FLW 930 "Macro $name is not a byte-queue or micro-op bank"
  }
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$width != $::macro_width || $height != $::macro_height} {
    utl::error FLW 931 "Macro $name is $width x $height um, the floorplan expects\
      $::macro_width x $::macro_height um"
  }

  set y [expr {$queue eq "byteq" ? $::byteq_lly : $::uopq_lly}]
  if {$thread == 0} {
    set x [pair_llx $bank]
    set orientation MY
  } else {
    set x [expr {[pair_llx $bank] + $::pair_right}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  incr placed
}
utl::info FLW 932 "Placed $placed macros"
