source $::env(SHARED_PRE_GLOBAL_ROUTE_TCL)

# M7 OVER THE SLICES
# With M7 as its top layer, global routing gave M7 no room over a slice,
# whose abstract blocks M1 to M6, and took every wire that crosses a slice
# round it along the die edge and down a channel (scan_out[26], 69 fF and
# -178 ps). With M8 in its range but given no room, the same wires cross the
# slice on M7. Detailed routing keeps to M7 (post_global_route.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment M8 1.0

