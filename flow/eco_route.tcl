# ============================================================================
# eco_route.tcl : route the changed nets of an ECO around held wires
# ============================================================================

# The scratch layout comes from DEF, since the router ran out of memory on
# the same held nets read from the database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(UOQ_ECO_SCRATCH)/held.def

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $::env(UOQ_ECO_SCRATCH)/route_drc.rpt -verbose 1

write_def $::env(UOQ_ECO_SCRATCH)/routed.def
