# ============================================================================
# check_views.tcl : abstract, netlist, parasitics and constraints read back
# ============================================================================

# Run by 'make check-views' through ORFS's run target, which supplies the
# kit's LEF and Liberty files, with the sequential libraries read from the
# copies in UOQ_SEQ_LIBS. UOQ_CHECK_STEP is abstract, or timing with
# UOQ_CHECK_MODE naming the mode. Each view gets one PASS or FAIL line.

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $::env(SCRIPTS_DIR)/util.tcl
source $flow/geometry.tcl

set views $::env(UOQ_VIEWS)
set check $::env(UOQ_CHECK_DIR)

proc result {view ok detail} {
  puts [format "%s  %-13s %s" [expr {$ok ? "PASS" : "FAIL"}] $view $detail]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc set_area {region} {
  set area 0
  foreach rect [odb::getRectangles $region] {
    set area [expr {$area + wide([$rect dx]) * [$rect dy]}]
  }
  return $area
}

proc read_netlist {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::views/uoq.v
  link_design uoq
}

# ============================================================================
# Abstract
# ============================================================================

# Edge and layers of each signal pin, as flow/pins.tcl places them
set pin_rules {
  fetch_*   north {M5}
  clk       north {M7}
  rst_n     north {M7}
  dec_*     east  {M4 M6}
  uop_*     east  {M4 M6}
  ren_*     south {M5}
  redir_*   south {M5}
  scan_in*  west  {M6}
  scan_out* west  {M6}
  apb_*     west  {M4}
  pclk      west  {M4}
  presetn   west  {M4}
  tap_*     west  {M4}
  tck       west  {M4}
  trst_n    west  {M4}
  scan_*    west  {M4}
}

# Signals route on M1 to M7 and the grid takes M8 and M9
set routing_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

proc check_abstract {} {
  read_netlist
  set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]

  set abstract_db [odb::dbDatabase_create]
  odb::read_lef $abstract_db $::env(TECH_LEF)
  set master [[odb::read_lef $abstract_db $::views/uoq.lef] findMaster uoq]
  if {$master eq "NULL"} {
    error "uoq.lef holds no macro uoq"
  }
  set tech [$abstract_db getTech]
  set dbu  [$tech getDbUnitsPerMicron]
  set faults {}

  # --------------------------------------------------------------------------
  # Outline
  # --------------------------------------------------------------------------

  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master getType] ne "BLOCK" || abs($width - $::die_width) > 0.001 ||
      abs($height - $::die_height) > 0.001} {
    lappend faults "class [$master getType], size $width x $height um"
  }
  set die [list 0 0 [$master getWidth] [$master getHeight]]
  set keepout [lmap value $::keepout {expr {round($value * $dbu)}}]

  # --------------------------------------------------------------------------
  # Pins
  # --------------------------------------------------------------------------

  set signal_pins {}
  set power_pins  {}
  set pin_shapes  [dict create]
  set misplaced   {}
  set east        [dict create dec {} uop {}]
  foreach mterm [$master getMTerms] {
    set name  [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend boxes [list $layer {*}$rect]
        dict lappend pin_shapes $layer $rect
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend power_pins "$name [$mterm getSigType] [lsort -unique [lmap box $boxes {lindex $box 0}]]"
      continue
    }
    lappend signal_pins $name

    set rule {}
    foreach {pattern edge layers} $::pin_rules {
      if {[string match $pattern $name]} {
        set rule [list $edge $layers]
        break
      }
    }
    if {[llength $boxes] != 1 || $rule eq {}} {
      lappend misplaced "$name ([llength $boxes] shapes)"
      continue
    }
    lassign [lindex $boxes 0] layer x0 y0 x1 y1
    lassign $rule edge layers
    set at ""
    if {$y1 == [$master getHeight]} { set at north }
    if {$y0 == 0}                   { set at south }
    if {$x1 == [$master getWidth]}  { set at east }
    if {$x0 == 0}                   { set at west }
    if {$at ne $edge || $layer ni $layers || [overlaps [list $x0 $y0 $x1 $y1] $keepout]} {
      lappend misplaced "$name ($at $layer)"
    }
    if {[regexp {^(dec|uop)_} $name - group]} {
      dict lappend east $group [expr {($y0 + $y1) / 2}]
    }
  }
  set signal_pins [lsort $signal_pins]

  set missing {}
  foreach port $ports {
    if {[lsearch -sorted -exact $signal_pins $port] < 0} {
      lappend missing $port
    }
  }
  set extra {}
  foreach pin $signal_pins {
    if {[lsearch -sorted -exact $ports $pin] < 0} {
      lappend extra $pin
    }
  }
  if {$missing ne {}} {
    lappend faults "[llength $signal_pins] signal pins for [llength $ports] ports, missing [lrange $missing 0 4]"
  }
  if {$extra ne {}} {
    lappend faults "pins that are no port [lrange $extra 0 4]"
  }
  if {$misplaced ne {}} {
    lappend faults "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4]"
  }
  if {[dict get $east dec] eq {} || [dict get $east uop] eq {} ||
      [tcl::mathfunc::min {*}[dict get $east dec]] <= [tcl::mathfunc::max {*}[dict get $east uop]]} {
    lappend faults "decoder window pins not above the micro-op pins"
  }
  set power_names [lsort [lmap pin $power_pins {lrange $pin 0 1}]]
  if {$power_names ne {{VDD POWER} {VSS GROUND}} || [lsort -unique [lmap pin $power_pins {lindex $pin 2}]] ne "M9"} {
    lappend faults "supply pins $power_pins"
  }

  # --------------------------------------------------------------------------
  # Obstructions
  # --------------------------------------------------------------------------

  set obstructions [dict create]
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set over_keepout {}
  set over_pins    {}
  dict for {layer rects} $obstructions {
    set shapes [odb::newSetFromRect 0 0 0 0]
    foreach rect $rects {
      if {[overlaps $rect $keepout] && $layer ni $over_keepout} {
        lappend over_keepout $layer
      }
      set shapes [odb::orSet $shapes [odb::newSetFromRect {*}$rect]]
    }
    if {[dict exists $pin_shapes $layer]} {
      foreach pin [dict get $pin_shapes $layer] {
        if {[set_area [odb::andSet $shapes [odb::newSetFromRect {*}$pin]]] > 0} {
          lappend over_pins $layer
          break
        }
      }
    }
    dict set obstructions $layer $shapes
  }
  if {$over_keepout ne {}} {
    lappend faults "obstructions over the keep-out on $over_keepout"
  }
  if {$over_pins ne {}} {
    lappend faults "obstructions over pins on $over_pins"
  }

  # Every routing layer is closed over the outline less the keep-out, except
  # within one pitch of a pin on it
  set open_layers {}
  foreach layer $::routing_layers {
    if {![dict exists $obstructions $layer]} {
      lappend open_layers "$layer (none)"
      continue
    }
    set open [odb::subtractSet [odb::newSetFromRect {*}$die] [odb::newSetFromRect {*}$keepout]]
    set open [odb::subtractSet $open [dict get $obstructions $layer]]
    set pitch [[$tech findLayer $layer] getPitch]
    if {[dict exists $pin_shapes $layer]} {
      foreach pin [dict get $pin_shapes $layer] {
        lassign $pin x0 y0 x1 y1
        set open [odb::subtractSet $open [odb::newSetFromRect [expr {$x0 - $pitch}] \
                    [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]]
      }
    }
    set area [set_area $open]
    if {$area > 0} {
      lappend open_layers [format "%s (%.3f um2)" $layer [expr {$area / double($dbu) / $dbu}]]
    }
  }
  if {$open_layers ne {}} {
    lappend faults "routing layers open outside the keep-out and pins: $open_layers"
  }

  if {$faults ne {}} {
    result lef 0 [join $faults "; "]
    return
  }
  result lef 1 "[llength $signal_pins] signal pins as the netlist's ports, each on its\
    edge and layer, VDD and VSS on M9; obstructions on [dict keys $obstructions],\
    none over the keep-out or a pin, M1 to M9 closed elsewhere"
}

# ============================================================================
# Netlist, parasitics and constraints
# ============================================================================

# Unannotated drivers of the SPEF just read. A driver with no load has no
# wire to extract (the clock tree's dummy loads and unused APB inputs), so
# only a driver with a load counts against the view.
proc unannotated {corner} {
  set listing $::check/unannotated_$corner.txt
  report_parasitic_annotation -report_unannotated > $listing
  set source [open $listing r]
  set names {}
  set total ""
  foreach line [split [read $source] \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line - count]} {
      set total $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line - count]} {
      set partial $count
    } elseif {[regexp {^ (\S+)$} $line - name]} {
      lappend names $name
    } elseif {[string trim $line] ne ""} {
      close $source
      error "unreadable line in $listing: $line"
    }
  }
  close $source
  if {$total eq "" || ![info exists partial] || $total != [llength $names]} {
    error "$listing lists [llength $names] drivers against its count $total"
  }

  set loaded {}
  foreach name $names {
    set port [get_ports -quiet $name]
    set pin [expr {$port ne "" ? [sta::get_port_pin $port] : [get_pins -quiet $name]}]
    if {$pin eq ""} {
      error "unannotated driver $name is neither a port nor a pin"
    }
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {$other ne $pin && [$other is_load]} {
        lappend loaded $name
        break
      }
    }
    $connected finish
  }
  return [list [llength $names] $partial $loaded]
}

# Endpoints that a mode leaves untimed by design. While the BIST runs, the
# enables of the decoder-window lane gates and the rename slot gates include
# ~bist_active, so those registers hold with their clock off. Their output
# ports, and the scan inputs that follow them in the chains, then have no
# launching clock. Such an endpoint is taken as held only when every start
# of its fan-in is one of these registers with its clock pin at a constant.
set held_endpoints {
  mbist {
    ports     {dec_window* dec_len* dec_tag* dec_taken* ren_slot*}
    registers {u_align.lane_g* u_merge.gen_slot*}
  }
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc held_fanin {object registers} {
  set starts [get_fanin -to $object -flat -startpoints_only]
  if {$starts eq ""} {
    return 0
  }
  foreach start $starts {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} {
      return 0
    }
    set name [get_full_name $cell]
    if {![matches $registers $name]} {
      return 0
    }
    set clock [get_pins -quiet $name/CLK]
    if {$clock eq "" || [sta::pin_sim_logic_value $clock] ni {0 1}} {
      return 0
    }
  }
  return 1
}

# Findings of check_setup, apart from the expected listing of the
# asynchronous resets, which carry a set_max_delay from the port instead of
# an input delay, and the mode's held endpoints. Unconstrained endpoints are
# counted by port or pin name.
proc setup_findings {mode} {
  set listing $::check/check_setup_$mode.txt
  check_setup -verbose > $listing
  set source [open $listing r]
  set findings {}
  set resets 0
  set heading ""
  set names {}
  foreach line [split [read $source] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) \d+ input ports? missing set_input_delay} $line]} {
      set heading resets
    } elseif {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?} $line]} {
      set heading endpoints
    } elseif {$heading eq "resets" && [regexp {^\s+(rst_n|presetn|trst_n)$} $line]} {
      incr resets
    } elseif {$heading eq "endpoints" && [regexp {^\s+(\S+)$} $line - name]} {
      lappend names $name
    } else {
      set heading ""
      lappend findings [string trim $line]
    }
  }
  close $source

  set held_ports {}
  set registers {}
  if {[dict exists $::held_endpoints $mode]} {
    set held_ports [dict get $::held_endpoints $mode ports]
    set registers  [dict get $::held_endpoints $mode registers]
  }
  set endpoints [dict create]
  set held      [dict create]
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set object [get_ports $name]
      set kind   ports
      set named  [matches $held_ports $name]
    } else {
      set object $pin
      set kind   "[get_property $pin lib_pin_name] pins"
      set named  [expr {$kind eq "SI pins"}]
    }
    if {$registers ne {} && $named && [held_fanin $object $registers]} {
      dict incr held $kind
    } else {
      dict incr endpoints $kind
    }
  }
  if {[dict size $endpoints]} {
    set count [tcl::mathop::+ {*}[dict values $endpoints]]
    set kinds [lmap {kind number} $endpoints {format "%d %s" $number $kind}]
    lappend findings "$count unconstrained endpoints ([join $kinds {, }])"
  }
  set accepted ""
  if {[dict size $held]} {
    set count [tcl::mathop::+ {*}[dict values $held]]
    set ports [expr {[dict exists $held ports] ? [dict get $held ports] : 0}]
    set scan  [expr {[dict exists $held "SI pins"] ? [dict get $held "SI pins"] : 0}]
    set accepted "$count endpoints of registers gated off in $mode ($ports ports [join $held_ports { }],\
      $scan SI pins after [join $registers { }])"
  }
  return [list $findings $resets $accepted]
}

# Arrival at the port that starts a path, or with past set at the first pin
# past it, where the port's driving cell delay has been added. The vertex
# holds the arrivals of every corner, and each path's tag names its corner.
proc port_arrival {path transition min_max corner past} {
  set pins [$path pins]
  if {![sta::Pin_is_top_level_port [lindex $pins end]]} {
    error "path to [get_full_name [lindex $pins 0]] does not start at a port"
  }
  set vertex [lindex [[lindex $pins [expr {$past ? "end-1" : "end"}]] vertices] 0]
  set found ""
  set iterator [$vertex path_iterator $transition $min_max]
  while {[$iterator has_next]} {
    set arrival_path [$iterator next]
    if {[lindex [$arrival_path tag] 1] ne $corner} {
      continue
    }
    set arrival [$arrival_path arrival]
    if {$found eq "" || ($min_max eq "max" ? $arrival > $found : $arrival < $found)} {
      set found $arrival
    }
  }
  $iterator finish
  if {$found eq ""} {
    error "no $corner arrival at [get_full_name [lindex $pins end]]"
  }
  return $found
}

proc transition_name {mark} {
  return [expr {$mark eq "^" ? "rise" : "fall"}]
}

# One arc of each interface, at the port whose path is the worst: a setup
# time at an input or a clock-to-output time at an output
set interfaces {
  fetch      setup  {fetch_valid fetch_thread fetch_epoch* fetch_bytes* fetch_start*
                     fetch_end* fetch_taken* fetch_tag* fetch_stall*}
  windows    output {dec_*}
  micro-ops  setup  {uop_*}
  rename     output {ren_valid* ren_slot*}
  redirects  setup  {redir_valid redir_thread}
  APB        setup  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  TAP        output {tap_tdo tap_tdo_en}
}

proc worst_port {kind patterns corner} {
  set ports [get_ports $patterns]
  if {$kind eq "setup"} {
    set end [find_timing_paths -from $ports -path_delay max -corner $corner -sort_by_slack]
  } else {
    set end [find_timing_paths -to $ports -path_delay max -corner $corner -sort_by_slack]
  }
  if {$end eq ""} {
    error "no path at the ports $patterns"
  }
  set path [$end path]
  if {$kind eq "setup"} {
    return [list [get_full_name [lindex [$path pins] end]] [transition_name [[$path start_path] edge]]]
  }
  return [list [get_full_name [lindex [$path pins] 0]] [transition_name [$end end_transition]]]
}

# The arc as write_timing_model defines it: data delay less clock latency
# plus the setup time, or clock edge to output. It counts from the ports,
# or with past set from the first pins past them, which leaves out any
# driving cell. Returns the value in ps, the clock, its edge and the output
# load in fF.
proc arc_value {kind port transition corner past} {
  if {$kind eq "setup"} {
    set end [find_timing_paths -${transition}_from [get_ports $port] -path_delay max -corner $corner]
  } else {
    set end [find_timing_paths -${transition}_to [get_ports $port] -path_delay max -corner $corner]
  }
  if {$end eq ""} {
    error "no path at $port ($transition)"
  }
  set path [$end path]

  if {$kind eq "setup"} {
    set data       [expr {[$end data_arrival_time] - [port_arrival $path $transition max $corner $past]}]
    set clock_path [$end target_clk_path]
    set clock      [get_name [$end target_clk]]
    set edge       [transition_name [[$clock_path start_path] edge]]
    set latency    [expr {[$clock_path arrival] - [port_arrival $clock_path $edge min $corner $past]}]
    set value      [expr {$data - $latency + [$end margin]}]
    set load       0.0
  } else {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] - clock mark]} {
      error "no launching clock in the tag of the path to $port"
    }
    set edge  [transition_name $mark]
    set value [expr {[$end data_arrival_time] - [port_arrival $path $edge max $corner $past]}]
    set load  [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]
  }
  return [list [format %.3f [expr {$value * 1e12}]] $clock $edge [format %.3f $load]]
}

proc read_parasitics {corners} {
  foreach corner $corners {
    read_spef -corner $corner $::views/uoq_$corner.spef
  }
}

proc check_timing {} {
  set mode $::env(UOQ_CHECK_MODE)
  set corners $::env(CORNERS)
  source $::flow/views_liberty.tcl
  read_netlist

  # --------------------------------------------------------------------------
  # Netlist
  # --------------------------------------------------------------------------

  if {$mode eq "func"} {
    set instances [get_cells *]
    set unlinked {}
    set macros 0
    foreach instance $instances {
      set cell [get_property $instance liberty_cell]
      if {$cell eq ""} {
        lappend unlinked [get_full_name $instance]
      } elseif {[get_name $cell] eq "fakeregfile_64x64"} {
        incr macros
      }
    }
    result netlist [expr {$unlinked eq {} && $macros == 14}] \
      [string trim "[llength $instances] instances ($macros macros), [llength [get_ports *]] ports,\
      [llength $unlinked] without a Liberty cell [lrange $unlinked 0 4]"]
  }

  # --------------------------------------------------------------------------
  # Constraints and parasitics
  # --------------------------------------------------------------------------

  # The models have an ideal edge at every port, so in functional mode the
  # driving cells are held back until their arcs have been timed
  set ::driving_cells {}
  if {$mode eq "func"} {
    rename set_driving_cell apply_driving_cell
    proc set_driving_cell {args} {
      lappend ::driving_cells $args
    }
  }
  read_sdc $::views/uoq_$mode.sdc
  if {$mode eq "func"} {
    rename set_driving_cell ""
    rename apply_driving_cell set_driving_cell
  }

  # The SPEF comes after the constraints, because a load set after it is
  # only timed once it is read again
  read_parasitics $corners
  foreach corner $corners {
    lassign [unannotated $corner] count partial loaded
    if {$mode eq "func"} {
      result spef_$corner [expr {$loaded eq {} && $partial == 0}] \
        [string trim "$count unannotated drivers, $partial partly annotated, [llength $loaded] of them\
        with a load [lrange $loaded 0 4]"]
    } elseif {$loaded ne {} || $partial != 0} {
      error "uoq_$corner.spef leaves loaded drivers unannotated: $loaded"
    }
  }

  lassign [setup_findings $mode] findings resets accepted
  set setup [expr {$findings eq {} ? "clean" : [join [lrange $findings 0 3] {; }]}]
  if {$accepted ne ""} {
    append setup " apart from $accepted"
  }
  set ideal {}
  foreach clock [all_clocks] {
    if {![sta::Clock_is_propagated $clock]} {
      lappend ideal [get_name $clock]
    }
  }
  set clocks [lmap clock [all_clocks] {format "%s %g ps" [get_name $clock] [get_property $clock period]}]
  result sdc_$mode [expr {$findings eq {} && $ideal eq {} && [llength $clocks] == 3}] \
    "clocks [join $clocks {, }], [expr {$ideal eq {} ? "all propagated" : "ideal: $ideal"}];\
    check_setup: $setup ($resets asynchronous resets bounded by set_max_delay, not input delay)"
  if {$mode ne "func"} {
    return
  }

  # --------------------------------------------------------------------------
  # Arcs for the timing models
  # --------------------------------------------------------------------------

  # The models are written without derates, and the integrating level
  # applies its own
  unset_timing_derate
  set arcs [dict create]
  foreach corner $corners {
    foreach {interface kind patterns} $::interfaces {
      lassign [worst_port $kind $patterns $corner] port transition
      lassign [arc_value $kind $port $transition $corner 0] ideal_value clock edge load
      dict set arcs $corner $interface [list $kind $port $transition $clock $edge $load $ideal_value]
    }
  }

  # The same arcs with the constraints' drivers at the ports, less the
  # drivers' own delay
  if {$::driving_cells eq {}} {
    error "uoq_func.sdc sets no driving cell"
  }
  foreach arguments $::driving_cells {
    set_driving_cell {*}$arguments
  }
  read_parasitics $corners
  foreach corner $corners {
    set listing [open $::check/arcs_$corner.txt w]
    puts $listing [list ports [llength [get_ports *]]]
    dict for {interface arc} [dict get $arcs $corner] {
      lassign $arc kind port transition
      lappend arc [lindex [arc_value $kind $port $transition $corner 1] 0]
      puts $listing [list $interface {*}$arc]
    }
    close $listing
  }
}

switch $::env(UOQ_CHECK_STEP) {
  abstract {
    if {[catch check_abstract message]} {
      result lef 0 "cannot run: $message"
    }
  }
  timing {
    if {[catch check_timing message]} {
      puts "FAIL  cannot run: $message"
    }
  }
  default {
    puts "FAIL  unknown step $::env(UOQ_CHECK_STEP)"
  }
}
