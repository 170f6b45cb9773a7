# ============================================================================
# grt_layers.tcl : global routing capacity by layer
# ============================================================================

# M2 carries the pin access of every cell. With the platform's flat 0.25,
# global routing filled it to 45% while M5 and M7 stayed under 12%, and the
# first detailed pass left 22,676 markers, most of them M2 end-of-line and
# spacing. Less M2 and M3 capacity moves the long wires up.
set_global_routing_layer_adjustment M2    0.6
set_global_routing_layer_adjustment M3    0.45
set_global_routing_layer_adjustment M4-M7 0.2
