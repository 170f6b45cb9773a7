# ============================================================================
# floorplan.tcl : PLL keep-out and scan flop swap after floorplan
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Keep-out: no cells and no block routing on any metal
# ----------------------------------------------------------------------------

lassign [lmap value $::keepout {expr {round($value * $dbu)}}] llx lly urx ury
odb::dbBlockage_create $block $llx $lly $urx $ury
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $name] $llx $lly $urx $ury
}

# Rows end at the keep-out, so that no tap, endcap or rail goes there
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $ury || [$box xMax] <= $llx} {
    continue
  }
  set site   [$row getSite]
  set name   [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  set sites [expr {($llx - $x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}
utl::info FLW 910 "Keep-out at ($::keepout) um on the placement, the rows and M1 to M9"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]
