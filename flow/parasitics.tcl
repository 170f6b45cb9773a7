# ============================================================================
# parasitics.tcl : wire RC estimates for placement-stage timing
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire average (51 ohm/um) assumes thin layers. The
# tree is routed on M4 and above, so clock nets are estimated on M5
# (19 ohm/um).
set_wire_rc -clock -layer M5
