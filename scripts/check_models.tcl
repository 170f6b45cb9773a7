# ============================================================================
# check_models.tcl : Liberty models against the block's own timing
# ============================================================================

# Run by 'make check-views' in OpenSTA, once for each corner that
# UOQ_CHECK_CORNER names, after check_views.tcl has written the block's arcs
# of that corner (arcs_CORNER.txt). The model is read as the one cell of a
# small test design, and the same arcs are timed through it.

set views $::env(UOQ_VIEWS)
set check $::env(UOQ_CHECK_DIR)

# The block's arcs are timed as the model is written: from the ports with an
# ideal edge, no driving cell and no derate. Only the lookup in the model's
# output load tables separates the two, which moves an arc by well under a
# ps, so 2 ps is allowed. A model that kept the clock port's driver is off by
# 15 ps at FF and 31 ps at SS, and a model of the other corner by more than
# 40 ps.
set bound 2.0

# Functional periods
set clock_periods {clk 1111 pclk 10000 tck 40000}

proc result {view ok detail} {
  puts [format "%s  %-13s %s" [expr {$ok ? "PASS" : "FAIL"}] $view $detail]
}

proc read_arcs {corner} {
  set source [open $::check/arcs_$corner.txt r]
  set ports ""
  set arcs {}
  foreach line [split [read $source] \n] {
    if {[lindex $line 0] eq "ports"} {
      set ports [lindex $line 1]
    } elseif {[llength $line] == 9} {
      lappend arcs $line
    } elseif {[string trim $line] ne ""} {
      close $source
      error "unreadable arc in arcs_$corner.txt: $line"
    }
  }
  close $source
  if {$ports eq "" || $arcs eq {}} {
    error "arcs_$corner.txt holds no block timing"
  }
  return [list $ports $arcs]
}

# Ports of the model cell with their bit ranges, as Verilog declarations
proc model_ports {cell} {
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set name [$port name]
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] - index
        lappend indices $index
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
    } else {
      set range ""
    }
    dict set ports $name [list [sta::liberty_port_direction $port] $range]
  }
  $iterator finish
  return $ports
}

proc check_model {corner} {
  lassign [read_arcs $corner] block_ports arcs

  read_liberty $::views/uoq_$corner.lib
  set cell [sta::find_liberty_cell uoq]
  if {$cell eq "" || [[$cell liberty_library] name] ne "uoq_$corner"} {
    error "uoq_$corner.lib holds no cell uoq of library uoq_$corner"
  }

  # --------------------------------------------------------------------------
  # Test design
  # --------------------------------------------------------------------------

  set ports [model_ports $cell]
  set bits 0
  set declarations {}
  set connections {}
  dict for {name port} $ports {
    lassign $port direction range
    lappend declarations "  $direction $range $name;"
    lappend connections "    .$name\($name\)"

    # write_timing_model keeps the block's supply ports as plain pins
    if {$name in {VDD VSS}} {
      continue
    }
    if {[regexp {\[(\d+):(\d+)\]} $range - high low]} {
      incr bits [expr {$high - $low + 1}]
    } else {
      incr bits
    }
  }
  set netlist $::check/uoq_model_$corner.v
  set design [open $netlist w]
  puts $design "module uoq_model_$corner ([join [dict keys $ports] {, }]);"
  puts $design [join $declarations \n]
  puts $design "  uoq u_uoq (\n[join $connections ",\n"]\n  );"
  puts $design "endmodule"
  close $design

  read_verilog $netlist
  link_design uoq_model_$corner
  dict for {name period} $::clock_periods {
    create_clock -name $name -period $period [get_ports $name]
  }

  # With an ideal clock OpenSTA takes the model's clock tree insertion off
  # its clock-to-output arcs, so the clocks are propagated as the
  # integrating level has them
  set_propagated_clock [all_clocks]

  # --------------------------------------------------------------------------
  # Arcs
  # --------------------------------------------------------------------------

  set table {}
  set worst 0.0
  foreach arc $arcs {
    lassign $arc interface kind port transition clock edge load block driven
    set clock_pin [lindex [[sta::get_port_pin [get_ports $clock]] vertices] 0]
    if {$kind eq "setup"} {
      set_input_delay 0 -clock $clock [get_ports $port]
      set end [find_timing_paths -${transition}_to [get_pins u_uoq/$port] -path_delay max]
      if {$end eq ""} {
        error "the model has no setup arc at $port"
      }
      set model [expr {[$end margin] * 1e12}]
      set arc_name "$port setup ($transition) to $clock $edge"
    } else {
      set_load $load [get_ports $port]
      set_output_delay 0 -clock $clock [get_ports $port]
      set end [find_timing_paths -${transition}_to [get_ports $port] -path_delay max]
      if {$end eq ""} {
        error "the model has no clock-to-output arc at $port"
      }
      set edge_time [[sta::vertex_worst_arrival_path_rf $clock_pin $edge max] arrival]
      set model [expr {([$end data_arrival_time] - $edge_time) * 1e12}]
      set arc_name "$clock $edge to $port ($transition), [format %.1f $load] fF"
    }
    set difference [expr {$model - $block}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
    lappend table [list $interface $arc_name $model $block $difference $driven [expr {$model - $driven}]]
  }

  # The driven column times the block with the constraints' drivers at the
  # ports, less their own delay. Their slew, which the model's scalar checks
  # can't carry, moves the clock tree, so that column is reported only.
  puts ""
  puts "Timing model uoq_$corner.lib against the block at $corner (ps)"
  puts [format "%-10s %-44s %8s %8s %8s %8s %8s" interface arc model block diff driven diff]
  foreach row $table {
    puts [format "%-10s %-44s %8.1f %8.1f %8.1f %8.1f %8.1f" {*}$row]
  }
  set ok [expr {abs($worst) <= $::bound && $bits == $block_ports}]
  result liberty_$corner $ok [format "%d signal pins for the netlist's %d ports, VDD and VSS,\
    %d arcs, largest difference %.1f ps (at most %.0f)" $bits $block_ports [llength $table] $worst $::bound]
}

set corner $::env(UOQ_CHECK_CORNER)
if {[catch {check_model $corner} message]} {
  result liberty_$corner 0 "cannot run: $message"
}
