# ============================================================================
# eco.tcl : timing and slew repair on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] timing.tcl]

set source_dir $::env(UOQ_ECO_SOURCE)
read_db  $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------------

# The final report's SPEF serves both corners, since the kit has one set of
# extraction rules, and the routed database is read as the router left it
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/6_final.spef
}
report_corner_slack "routed, before the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each net's pins and their places, to find the nets that the repair touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# Nets whose loads the extracted parasitics show over the slew limit, at
# either corner, from the text of report_check_types
proc slow_slew_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - pin_name]} {
      set pin [get_pins $pin_name]
      if {[sta::pin_direction $pin] eq "input"} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  if {[string match "*VIOLATED*" $report] && [dict size $nets] == 0} {
    error "no slew violation could be read from the report:\n$report"
  }
  return [dict keys $nets]
}

# Each slow net's loads, in runs of at most 24 along the net's longer side,
# get a buffer of their own at the run's centre
proc split_slow_nets {buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach net_name [slow_slew_nets] {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[sta::pin_direction $pin] ne "input"} {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
      lappend loads [list $pin $x $y]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set runs [expr {([llength $loads] + 23) / 24}]
    set size [expr {([llength $loads] + $runs - 1) / $runs}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set run [lrange $loads $first [expr {$first + $size - 1}]]
      set dbu [expr {double([$block getDbUnitsPerMicron])}]
      set x [expr {[::tcl::mathop::+ {*}[lmap load $run {lindex $load 1}]] / [llength $run] / $dbu}]
      set y [expr {[::tcl::mathop::+ {*}[lmap load $run {lindex $load 2}]] / [llength $run] / $dbu}]
      insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins [lmap load $run {lindex $load 0}] \
        -buffer_name split_buffer_$count -net_name split_net_$count \
        -location [list $x $y]
      incr count
    }
    utl::info FLW 982 "Split the [llength $loads] loads of $net_name into $runs groups"
  }
  return $count
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set before [net_pins $block]
global_route -start_incremental

# repair_design judges slew on its own wire estimates, which put the far
# loads of a BUFx24 with 163 loads under 0.26 ns where the extracted
# parasitics, here and at sign-off, give 0.383 ns against 0.32 ns
split_slow_nets BUFx12_ASAP7_75t_L
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Only new and resized cells may move
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved, for the log
set after [net_pins $block]
set rerouted 0
dict for {name items} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $items} {
    incr rerouted
  }
}
global_route -end_incremental
utl::info FLW 980 "ECO: $changed cells added or resized, $rerouted nets changed"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Routed around the old wires, the changed nets stopped the router at pins
# without access point (DRT-1231) beside the new cells, and with the wires
# of those cells' neighbours removed as well the violations grew from pass
# to pass. Every signal net therefore loses its wires and is routed again
# on the global routes, as in the flow's own detailed routing.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
utl::info FLW 983 "ECO: wires of $unrouted nets removed ahead of detailed routing"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Result, finished by the final report of this flow variant
# ----------------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
