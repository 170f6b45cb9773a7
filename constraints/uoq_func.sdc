# ============================================================================
# uoq_func.sdc : functional mode at 900 MHz
# ============================================================================

# Scan shift and test mode are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set core_period 1111
source [file join [file dirname [info script]] uoq.sdc]
