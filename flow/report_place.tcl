# ============================================================================
# report_place.tcl : setup slack by unit after global placement
# ============================================================================

# Run by ORFS's run target, in the mode whose SDC UOQ_SDC names. The worst
# paths at the slow corner are grouped by the units that hold their start
# and end points.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(RESULTS_DIR)/$::env(UOQ_STAGE).odb
read_db $database
read_sdc $::env(UOQ_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "Timing of $database in $::env(UOQ_SDC)"
# A search frees the paths of the one before, so each slack is read at once
set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
set hold  [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]
puts [format "worst setup slack at slow %.1f ps, worst hold slack at fast %.1f ps" $setup $hold]
report_tns -digits 1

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

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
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

puts ""
puts [format "%-34s %9s %10s  %s" "start unit -> end unit" violating "worst ps" "worst path"]
dict for {key value} $groups {
  lassign $value count slack start end
  puts [format "%-34s %9d %10.1f  %s -> %s" $key $count $slack $start $end]
}
