# ============================================================================
# uoq_eco.toml : sign-off configuration of the ECO layout
# ============================================================================

# Run with -D variant=eco. Everything but the comparison with the routed
# block comes from the block's own configuration, limits included.
include = ["signoff/uoq.toml"]

# The ECO adds and resizes cells and moves no other cell, keeps the clock
# tree and leaves the ports, pins and outline alone.
[frozen]
start  = "build/flow/results/asap7/uoq/base/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "hold and slew ECO on the routed block; new and resized cells may be placed anew"
