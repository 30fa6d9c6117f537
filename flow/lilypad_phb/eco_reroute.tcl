# DETAILED ROUTING OF AN ECO ROUND, AGAIN
# Routes the round's database from after global routing once more, with the
# wires taken off the net of every pin that detailed routing stopped on
# (eco_detail_route.tcl gives the reason). Fails when the last attempt did
# not stop on a pin.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_guided.odb 5_route.sdc
# The same layers as the round's own routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
source $::env(SHARED_FLOW_DIR)/eco_steps.tcl
source [file join [file dirname [info script]] eco_detail_route.tcl]

set reason [string trim [read [set file [open $::env(RESULTS_DIR)/eco_reroute.txt]]]]
close $file
if { ![regexp {\(DRT-1231\)$} $reason] } {
  error "The last attempt did not stop on a pin: $reason"
}
set pins [split [string trim [read [set file [open $::env(RESULTS_DIR)/eco_reroute_pins.txt]]]] \n]
close $file
set block [ord::get_db_block]
foreach pin_name $pins {
  # The router names a pin by its instance, as the database does, and its
  # terminal after the last slash.
  set inst [$block findInst [file dirname $pin_name]]
  if { $inst eq "NULL" || [set iterm [$inst findITerm [file tail $pin_name]]] eq "NULL" } {
    error "No pin $pin_name."
  }
  set net [$iterm getNet]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts "[$net getName] of $pin_name is routed afresh"
}
eco_route_round
