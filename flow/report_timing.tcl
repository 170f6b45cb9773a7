# ============================================================================
# report_timing.tcl : slack by corner and worst paths by unit
# ============================================================================

# Run by ORFS's run target on the database UOQ_DATABASE in the mode whose
# SDC UOQ_SDC names. Parasitics are estimated from placement before the
# clock tree is routed, and extracted once the block is routed.
source $::env(SCRIPTS_DIR)/util.tcl

# The kit's clock gates pass no edge under the shift and BIST case analysis
# unless their sequential Liberty is read from the views' copies
source [file join [file dirname [info script]] views_liberty.tcl]
source [file join [file dirname [info script]] timing.tcl]

set database $::env(UOQ_DATABASE)
read_db $database
source $::env(LAYER_PARASITICS_FILE)

set block  [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]

if {$routed} {
  set spef $::env(RESULTS_DIR)/report_timing.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  source $::env(UOQ_SDC)
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  source $::env(UOQ_SDC)
  estimate_parasitics -placement
}

puts "Timing of $database in $::env(UOQ_SDC)"
puts "[expr {$routed ? {extracted} : {estimated}}] parasitics,\
  [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks"
report_corner_slack [file rootname [file tail $database]]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Worst paths by unit
# ----------------------------------------------------------------------------

# Unit of a pin or port: the first level of its flattened name
proc unit {object} {
  set name [get_full_name $object]
  if {[regexp {^(u_[A-Za-z0-9_]+)[.]} $name - unit]} {
    return $unit
  }
  if {[regexp {^([a-z]+)_} $name - prefix] && [llength [get_ports -quiet $name]]} {
    return "port $prefix"
  }
  return uoq
}

foreach {check corner} {max slow min fast} {
  set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 5000 \
               -endpoint_path_count 1 -sort_by_slack]
  set groups [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set key "[unit $start] -> [unit $end]"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack [get_full_name $start] [get_full_name $end]]
    }
    if {$slack < 0} {
      dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
    }
  }

  if {[dict size $groups] == 0} {
    error "no $check path found at $corner"
  }
  puts ""
  puts "[expr {$check eq {max} ? {Setup} : {Hold}}] at $corner, worst path of each class\
    among the 5,000 worst endpoints of each path group"
  puts [format "%-30s %9s %9s  %s" "start unit -> end unit" violating "slack ps" "start -> end"]
  dict for {key value} $groups {
    lassign $value count slack start end
    puts [format "%-30s %9d %9.1f  %s -> %s" $key $count $slack $start $end]
  }
}

# ----------------------------------------------------------------------------
# Scan chain steps between clk and pclk
# ----------------------------------------------------------------------------

# Only the shift mode times these steps. A step runs from a lockup latch,
# clocked by the launching clock, into the next flop's scan input.
if {[info exists ::shift_clocks_related]} {
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups] == 0} {
    error "no lockup latch in $database"
  }
  puts ""
  puts "Scan chain steps between clk and pclk through [llength $lockups] lockup latches, worst path"
  puts [format "%-12s %-6s %-6s %9s  %s" direction check corner "slack ps" "start -> end"]
  foreach {from to} {clk pclk pclk clk} {
    foreach check {max min} {
      foreach corner {slow fast} {
        set paths [find_timing_paths -from $lockups -to [get_clocks $to] \
                     -path_delay $check -corner $corner -group_path_count 100 -sort_by_slack]
        set steps {}
        foreach path $paths {
          if {[get_name [get_property $path startpoint_clock]] eq $from} {
            lappend steps $path
          }
        }
        if {[llength $steps] == 0} {
          error "no $check path from a lockup latch on $from to $to at $corner"
        }
        set path [lindex $steps 0]
        puts [format "%-12s %-6s %-6s %9.1f  %s -> %s" "$from -> $to" \
                [expr {$check eq {max} ? {setup} : {hold}}] $corner \
                [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
