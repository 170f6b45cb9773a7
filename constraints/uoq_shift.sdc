# ============================================================================
# uoq_shift.sdc : scan shift mode at 100 MHz
# ============================================================================

# Every scan flop takes its scan input, and the clock gates are open
set_case_analysis 1 [get_ports scan_en]

# Test mode holds the synchronized resets inactive
set_case_analysis 1 [get_ports scan_mode]

set core_period 10000
source [file join [file dirname [info script]] uoq.sdc]
