# ============================================================================
# pin_table.tcl : signal pins by die edge, in order
# ============================================================================

# UOQ_DATABASE names the database. The tables are reStructuredText, as in
# the integration datasheet.

if {![info exists ::env(UOQ_DATABASE)] || ![file readable $::env(UOQ_DATABASE)]} {
  error "UOQ_DATABASE names no readable database"
}
read_db $::env(UOQ_DATABASE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Ports by edge
# ----------------------------------------------------------------------------

# A bus is one row, keyed by edge and port name. Positions are pin centres
# along the edge: x on the north and south edges, y on the east and west.
set rows [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set port [regsub {\[[0-9]+\]$} $name ""]
  set bpins [$bterm getBPins]
  if {$bpins eq {}} {
    error "$name has no pin"
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    if {[$box xMin] == [$die xMin]} {
      set edge west
      set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
      set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    } else {
      error "$name is on no die edge"
    }
    set layer [[$box getTechLayer] getName]
    set key [list $edge $port]
    if {![dict exists $rows $key]} {
      dict set rows $key [list [string tolower [$bterm getIoType]] [list $layer] $along $along 1]
      continue
    }
    lassign [dict get $rows $key] direction layers low high count
    if {$layer ni $layers} {
      lappend layers $layer
    }
    set low  [expr {min($low, $along)}]
    set high [expr {max($high, $along)}]
    dict set rows $key [list $direction [lsort $layers] $low $high [incr count]]
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set ruling "==============  ======  =======  ========  ========  ====="
set total 0
foreach {edge order} {
  north {west to east} east {south to north} south {west to east} west {south to north}
} {
  set lines {}
  set pins 0
  dict for {key row} $rows {
    lassign $key row_edge port
    if {$row_edge eq $edge} {
      lappend lines [list $port {*}$row]
      incr pins [lindex $row 4]
    }
  }
  incr total $pins

  puts ""
  puts "[string totitle $edge] edge, $order, $pins pins"
  puts ""
  puts $ruling
  puts [format "%-14s  %-6s  %-7s  %-8s  %-8s  %s" Port Dir Layers "From um" "To um" Pins]
  puts $ruling
  foreach line [lsort -real -index 3 $lines] {
    lassign $line port direction layers low high count
    puts [format "%-14s  %-6s  %-7s  %-8.3f  %-8.3f  %d" $port $direction [join $layers ", "] $low $high $count]
  }
  puts $ruling
}
if {$total == 0} {
  error "no signal pins in $::env(UOQ_DATABASE)"
}
puts ""
puts "$total signal pins"
