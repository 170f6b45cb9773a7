# ============================================================================
# port_buffers.tcl : each port buffer placed beside its pin
# ============================================================================

# buffer_ports gives each port net one buffer, and global placement is free
# to put it anywhere on the line between the pin and the logic, since the
# length of the two nets together is the same. An output buffer left at the
# logic drives a long wire to its pin inside the port net, and the block's
# timing models, indexed by the load at the pin, do not carry that wire's
# resistance. Each port buffer therefore goes beside its pin, so that the
# long wire lies between the logic and the buffer, inside the models' arcs.
# Detailed placement then legalises the buffers where they stand.

proc place_port_buffers {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set moved 0
  set total 0.0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      utl::error FLW 991 "Port [$bterm getName] has [$inst getName], a [$master getName], not a buffer"
    }
    set box [$bterm getBBox]
    set width  [$master getWidth]
    set height [$master getHeight]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    lassign [$inst getLocation] x0 y0
    set total [expr {$total + abs($x - $x0) + abs($y - $y0)}]
    $inst setLocation $x $y
    incr moved
  }
  if {$moved == 0} {
    utl::error FLW 992 "No port buffer found to place"
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 990 [format "Placed %d port buffers beside their pins, moved %.1f um in all" \
                       $moved [expr {$total / $dbu}]]
}
