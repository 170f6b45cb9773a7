# ============================================================================
# uoq_r11.toml : sign-off configuration of release 1.1
# ============================================================================

# Release 1.1 is release 1.0's hand-off with the IDCODE version changed
# from 1 to 2 by a metal-only ECO (flow/eco_r11.py). It is judged against
# the 1.1 RTL, the copy with eco/r11's patches applied.
include = ["signoff/uoq.limits.toml", "signoff/uoq_block.toml"]
design  = "eco/r11/design.json"

[vars]
variant = "r11"

[files]
synth = "build/flow/results/asap7/uoq/r11/1_2_yosys.v"
odb   = "build/flow/results/asap7/uoq/$variant/6_final.odb"
gds   = "build/flow/results/asap7/uoq/$variant/6_final.gds"

# The ECO reconnects pins of existing cells in the TAP's data register. The
# logic changes, so it is not kept, and equivalence with the 1.1 RTL and
# its resynthesized netlist covers the new function.
[frozen]
start  = "build/flow/results/asap7/uoq/eco/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline", "base_layers"]
reason = "metal-only ECO of release 1.0's hand-off: IDCODE version 2"

# ============================================================================
# Targets of the change
# ============================================================================

# No cell is added, removed, resized or moved, and only the five nets whose
# pins change are routed again
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 5
