# ============================================================================
# cts_repair.tcl : macro clocks, port budgets and repair after the tree
# ============================================================================

# The flow sources this hook inside a procedure, where it stopped with
# 'invalid command name NULL' on one placement, so it runs again at global
# level
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

source [file join [file dirname [info script]] timing.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Register tree leaves
# ----------------------------------------------------------------------------

# Walk down from a clock net through the tree buffers only, so leaves behind
# a clock gate are left out. A leaf buffer drives register clock pins.
proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # The tree's dummy loads are buffers with no output net
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {$leaf && $driver ne "NULL"} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Each macro gets a leaf buffer of its own, placed at its pin edge and
# driven from the branch of the nearest register leaf, so that its 50 fF of
# clock pins stay off the register leaves.
set pins_by_macro [dict create]
foreach item $::macro_clock_pins {
  lassign $item inst_name pin_name net_name
  dict lappend pins_by_macro $inst_name [list $pin_name $net_name]
}

set hung 0
dict for {inst_name pins} $pins_by_macro {
  set inst [$block findInst $inst_name]
  set net_name [lindex $pins 0 1]
  set leaves [tree_leaves [$block findNet $net_name]]
  if {$leaves eq {}} {
    utl::error FLW 961 "No register tree leaf on $net_name for $inst_name"
  }

  set box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  # The macro buffer drives 50 fF of clock pins and a run along the macro
  # edge, about 30 ps slower than a register leaf, so it hangs one level
  # above that leaf to arrive with its registers
  set branch [[$nearest findITerm A] getNet]
  set driver [$branch getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set branch [[[$driver getInst] findITerm A] getNet]
  }

  # The buffer goes in the channel just outside the macro's pin edge
  set macro_box [$inst getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + 3 * $dbu}]
  }

  set name [string map {. _} $inst_name]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$name]
  set leaf_net [odb::dbNet_create $block clknet_macro_$name]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $leaf_net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $leaf_net
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr hung
}
utl::info FLW 962 "$hung macros hung on the register tree"

global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(UOQ_FLOW_SDC)
estimate_parasitics -placement
report_corner_slack "after the tree"

# Macro clock arrival against the mean of the registers, read with the
# helpers that the SDC's port budgets use
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  set offsets {}
  dict for {inst_name pins} $pins_by_macro {
    set vertex [lindex [[get_pins $inst_name/[lindex $pins 0 0]] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
    lappend offsets [expr {[sta::time_sta_ui $arrival] - $mean}]
  }
  utl::info FLW 963 [format "%s: register mean clock arrival %.1f ps, macros %+.1f to %+.1f ps from it" \
    $corner $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper -setup

# Input ports launch at the mean clock arrival, so most of the 2,700 hold
# misses after the tree are port and scan paths into registers clocked after
# the mean. The HB delay cells, which the platform bars with every *xp*
# cell, are freed for this repair alone.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack "after repair"
