# ============================================================================
# port_nets.tcl : distance from each port's pin to the cells on its net
# ============================================================================

# Report for the run records, read by OpenROAD from the database that
# UOQ_PORT_NETS_DB names: the ports whose nets reach furthest from their
# pins, with the furthest cell. A port buffer beside its pin gives a few um.
# Usage: UOQ_PORT_NETS_DB=FILE.odb openroad -exit -no_init scripts/port_nets.tcl

set count 12
read_db $::env(UOQ_PORT_NETS_DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set far 0.0
  set cell ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "no place for [[$iterm getInst] getName] on [$net getName]"
    }
    set distance [expr {abs($x / $dbu - $px) + abs($y / $dbu - $py)}]
    if {$distance >= $far} {
      set far  $distance
      set inst [$iterm getInst]
      set cell "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] \
                  [llength [$net getITerms]] $far $cell]
}
if {$rows eq {}} {
  error "no port net in $::env(UOQ_PORT_NETS_DB)"
}

puts [format "%-18s %-6s %5s %9s  %s" port dir pins "far (um)" "furthest cell"]
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 [expr {$count - 1}]] {
  puts [format "%-18s %-6s %5d %9.1f  %s" {*}$row]
}
