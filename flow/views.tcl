# ============================================================================
# views.tcl : abstract, timing model and parasitics of one corner
# ============================================================================

# One session for each corner: with both loaded, the fast model takes the
# slow clock-to-output times
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] views_liberty.tcl]

set corner [lindex $::env(CORNERS) 0]
set views  $::env(UOQ_VIEWS)
read_db $::env(UOQ_VIEWS_SOURCE)/6_final.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the final report's SPEF is
# the view of each corner
set spef $views/uoq_$corner.spef
file copy -force $::env(UOQ_VIEWS_SOURCE)/6_final.spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model must not hold the port drivers, because write_timing_model adds
# the clock port's driver delay to every arc. The integrating level times
# its own drivers.
rename set_driving_cell ""
proc set_driving_cell {args} {}

set ::clock_tree_built 1
source $::env(UOQ_VIEWS_SDC)

# A load set after the parasitics is only timed once they are read again
read_spef $spef
write_timing_model -library_name uoq_$corner -cell_name uoq $views/uoq_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# write_abstract_lef -bloat_occupied_layers covers the whole outline on every
# layer the block occupies, the PLL keep-out included. Its pins and its list
# of layers are kept, and the obstruction of each layer is written again as
# the outline less the keep-out and less every pin on it with its spacing.
if {$corner eq "slow"} {
  source [file join [file dirname [info script]] geometry.tcl]

  set bloated $views/uoq_bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated

  set abstract_db [odb::dbDatabase_create]
  odb::read_lef $abstract_db $::env(TECH_LEF)
  set master [[odb::read_lef $abstract_db $bloated] findMaster uoq]
  set tech   [$abstract_db getTech]
  set dbu    [$tech getDbUnitsPerMicron]
  set width  [$master getWidth]
  set height [$master getHeight]

  set layers {}
  foreach box [$master getObstructions] {
    set name [[$box getTechLayer] getName]
    if {$name ni $layers} {
      lappend layers $name
    }
  }

  set pins [dict create]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend pins [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Outline less the keep-out, sliced into an edge band and the interior so
  # that the notches of the edge pins stay short rectangles
  lassign [lmap value $::keepout {expr {round($value * $dbu)}}] kllx klly kurx kury
  set band [expr {round(1.0 * $dbu)}]
  set zones [list \
    [list 0 [expr {$height - $band}] $width $height] \
    [list 0 0 $width $band] \
    [list 0 $band $band [expr {$height - $band}]] \
    [list [expr {$width - $band}] $band $width [expr {$height - $band}]] \
    [list $band $band [expr {$width - $band}] [expr {$height - $band}]]]

  set obstructions [dict create]
  foreach layer $layers {
    set free [odb::subtractSet [odb::newSetFromRect 0 0 $width $height] \
                [odb::newSetFromRect $kllx $klly $kurx $kury]]
    set spacing [[$tech findLayer $layer] getSpacing]
    if {[dict exists $pins $layer]} {
      foreach pin [dict get $pins $layer] {
        lassign $pin x0 y0 x1 y1
        set free [odb::subtractSet $free [odb::newSetFromRect [expr {$x0 - $spacing}] \
                    [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
      }
    }
    dict set obstructions $layer {}
    foreach zone $zones {
      foreach rect [odb::getRectangles [odb::andSet $free [odb::newSetFromRect {*}$zone]]] {
        dict lappend obstructions $layer [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \
                                            {expr {$value / double($dbu)}}]
      }
    }
  }

  set source [open $bloated r]
  set lines [split [read $source] \n]
  close $source
  set obs_line [lsearch -exact $lines "  OBS"]
  if {$obs_line < 0} {
    error "no OBS section in $bloated"
  }

  set lef [open $views/uoq.lef w]
  puts $lef [join [lrange $lines 0 [expr {$obs_line - 1}]] \n]
  puts $lef "  OBS"
  dict for {layer rects} $obstructions {
    puts $lef "    LAYER $layer ;"
    foreach rect $rects {
      puts $lef "     RECT  [join $rect { }] ;"
    }
  }
  puts $lef "  END"
  puts $lef "END uoq"
  puts $lef "END LIBRARY"
  close $lef
  file delete $bloated
}
