# ============================================================================
# uoq_shift.sdc : scan shift mode at 100 MHz
# ============================================================================

# Every scan flop takes its scan input, and the clock gates are open
set_case_analysis 1 [get_ports scan_en]

# Test mode holds the synchronized resets inactive
set_case_analysis 1 [get_ports scan_mode]

# The tester drives clk and pclk from one 100 MHz source on the same edge,
# so in shift the two clocks are related, and each scan chain's crossing
# between them, through its lockup latch, gets setup and hold checks
set shift_clocks_related 1

set core_period 10000
source [file join [file dirname [info script]] uoq.sdc]
