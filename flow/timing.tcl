# ============================================================================
# timing.tcl : slack summary by corner for the stage hooks
# ============================================================================

proc report_corner_slack {stage} {
  set line "$stage:"
  foreach corner {slow fast} {
    foreach {check side} {setup -max hold -min} {
      set wns [sta::worst_slack -corner $corner $side]
      set tns [sta::total_negative_slack -corner $corner $side]
      append line [format "  %s %s WNS %.1f TNS %.1f" $corner $check $wns $tns]
    }
  }
  utl::info FLW 970 $line
}
