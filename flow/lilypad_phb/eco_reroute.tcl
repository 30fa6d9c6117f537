# DETAILED ROUTING OF AN ECO ROUND, AGAIN
# Routes the round's database from after global routing once more with the
# net ordering seed ECO_ROUTE_SEED (eco_detail_route.tcl gives the reason).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_guided.odb 5_route.sdc
# The same layers as the round's own routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
source $::env(SHARED_FLOW_DIR)/eco_steps.tcl
source [file join [file dirname [info script]] eco_detail_route.tcl]
eco_route_round $::env(ECO_ROUTE_SEED)
