# ============================================================================
# grt_report.tcl : slack by corner after global routing
# ============================================================================

source [file join [file dirname [info script]] timing.tcl]

report_corner_slack "after global routing"
