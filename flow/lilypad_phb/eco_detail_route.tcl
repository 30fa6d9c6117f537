# DETAILED ROUTING OF AN ECO ROUND ON THE TOP
# The detailed router works on the whole routed top: it starts from the wires
# that stand and routes the nets without wires on their new guides. It can
# stop on a pin whose access points all lie outside the routing window at
# hand (DRT-1231), on a net that the round did not touch, or end with
# violations. Round 2 of run 2026-12-25-clock-leaves stopped so at a verdict
# queue flop after 45 minutes, and routing on from the state that the stop
# left ended with 181 spacing violations in the same place.
#
# So a round routes from a database written after global routing
# (5_4_eco_guided.odb). When detailed routing stops or ends with violations,
# the round writes its reason to eco_reroute.txt and no routed database; make
# then routes the same database again (eco_reroute.tcl) with the router's net
# ordering seed (-or_seed) set, which changes the order in which each routing
# window routes its nets and so the path that the search takes, at most twice.
# Placement, guides and settings stay as they were.

# Routes the block; returns "" when the router ends clean, or the reason.
proc eco_detail_route { seed } {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  if { $seed ne "" } {
    lappend route_args -or_seed $seed
  }
  set report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
  file delete -force $report
  puts "Detailed routing[expr { $seed eq "" ? "" : " with net ordering seed $seed" }]"
  if { [catch { detailed_route -output_drc $report -verbose 1 {*}$route_args } message] } {
    return "detailed routing stopped: $message"
  }
  if { ![file exists $report] } {
    error "Detailed routing wrote no violation report $report."
  }
  set file [open $report]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  if { $violations > 0 } {
    return "detailed routing ended with $violations violations"
  }
  return ""
}

# Finishes a cleanly routed round and writes its database.
proc eco_route_finish { } {
  file delete -force $::env(RESULTS_DIR)/eco_reroute.txt
  filler_placement $::env(FILL_CELLS)
  # Supply pins of the cells marked not to be touched.
  eco_connect_supplies
  check_antennas
  if { ![design_is_routed] } {
    error "Design has unrouted nets."
  }
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
}

# Routes and finishes, or records the failure for make's next attempt.
proc eco_route_round { seed } {
  set reason [eco_detail_route $seed]
  if { $reason eq "" } {
    eco_route_finish
    return
  }
  puts "The round is not routed clean: $reason"
  set file [open $::env(RESULTS_DIR)/eco_reroute.txt w]
  puts $file $reason
  close $file
}
