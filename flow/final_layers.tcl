# ============================================================================
# final_layers.tcl : top-layer resistance for the final report
# ============================================================================

# Values from the kit's extraction rules, in kohm/um like the platform's
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
