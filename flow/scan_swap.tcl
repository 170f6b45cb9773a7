# ============================================================================
# scan_swap.tcl : functional flops swapped for scan flops
# ============================================================================

# scan_replace fails on ASAP7, so each rising-edge flop becomes SDFHx1 and
# each falling-edge one SDFLx1, of its own Vt. Flops with an asynchronous
# reset or set have no scan twin and stay, which keeps the reset
# synchronizers off the chains. The TAP runs on tck and stays off too.

source [file join [file dirname [info script]] scan.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped [dict create]
set skipped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx[0-9]+_ASAP7_75t_(L|R|SL)$} $master - edge vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      dict incr skipped $master
    }
    continue
  }

  set clock [clock_root $inst]
  if {$clock eq ""} {
    utl::error FLW 920 "No clock port found for flop [$inst getName]"
  }
  if {$clock eq "tck"} {
    dict incr skipped "$master on tck"
    continue
  }

  # odb swaps only between masters with the same pins, so the flop is
  # rebuilt under its own name on its old nets. The enable is final, and
  # the scan input loops back to the flop's own output until the chains are
  # stitched after global placement.
  set scan_master "SDF${edge}x1_ASAP7_75t_$vt"
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_out"]
  }
  dict set nets SE $scan_enable
  dict set nets SI [dict get $nets QN]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  dict incr swapped "$master to $scan_master"
}

dict for {swap count} $swapped {
  utl::info FLW 922 [format "Scan swap %-48s %6d" $swap $count]
}
dict for {master count} $skipped {
  utl::info FLW 923 [format "Kept off the chains %-38s %6d" $master $count]
}
utl::info FLW 924 "Swapped [tcl::mathop::+ 0 {*}[dict values $swapped]] flops to scan flops"
