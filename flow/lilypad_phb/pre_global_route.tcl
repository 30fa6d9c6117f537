source $::env(SHARED_PRE_GLOBAL_ROUTE_TCL)

# M7 OVER THE SLICES
# With M7 as its top layer, global routing gave M7 no room over a slice,
# whose abstract blocks M1 to M6, and took every wire that crosses a slice
# round it along the die edge and down a channel (scan_out[26], 69 fF and
# -178 ps). With M8 in its range but given no room, the same wires cross the
# slice on M7. Detailed routing keeps to M7 (post_global_route.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment M8 1.0

# M2 AND M3 RELIEF
# The spine's routing piled onto M2 and M3 (12% and 14% of their tracks at
# global route, M5 to M7 under 5%), and the router spent most of its four
# hours on M2 end-of-line keep-outs between neighbouring cells. Less global
# capacity on M2 and M3 lifts the longer wires to M4 to M6.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
