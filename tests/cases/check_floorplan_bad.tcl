# ============================================================================
# check_floorplan_bad.tcl : floorplan faults that the check must find
# ============================================================================

# Sourced by scripts/check_floorplan.tcl on a good database: one macro turned
# upside down, one fetch pin moved to the south edge, one cell moved into
# the keep-out and one signal routed on M8 across the keep-out

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

place_pin -pin_name {fetch_bytes[0]} -layer M5 -location {12.012 0.12} -pin_size {0.024 0.24}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {round(190.0 * $dbu)}] [expr {round(10.0 * $dbu)}]
    break
  }
}

set tech [[ord::get_db] getTech]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer M8] ROUTED
    $encoder addPoint [expr {round(120.0 * $dbu)}] [expr {round(10.0 * $dbu)}]
    $encoder addPoint [expr {round(180.0 * $dbu)}] [expr {round(10.0 * $dbu)}]
    $encoder end
    break
  }
}
