# ============================================================================
# uoq_mbist.sdc : memory BIST mode at 900 MHz
# ============================================================================

# Scan shift and test mode are off while the BIST runs
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The BIST select register (bist_select_q, named after the bist_active output
# it drives) holds every macro input mux on the BIST side. The library flops
# have only QN, so QN at 0 holds the select at 1.
set_case_analysis 0 [get_pins {u_mbist.bist_active$*/QN}]

set core_period 1111
source [file join [file dirname [info script]] uoq.sdc]
