# ============================================================================
# uoq.toml : sign-off configuration of the uoq block
# ============================================================================

include = ["signoff/uoq.limits.toml", "signoff/uoq_block.toml"]
design  = "design.json"

# Variant base is the routed block. The ECO layout, the hand-off, is
# judged by uoq_eco.toml with -D variant=eco.
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/uoq/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/uoq/$variant/6_final.odb"
gds   = "build/flow/results/asap7/uoq/$variant/6_final.gds"

