# DETAILED ROUTING OF AN ECO ROUND ON THE TOP
# The detailed router works on the whole routed top: it starts from the wires
# that stand and routes the nets without wires on their new guides. It can
# stop on a pin whose standing wire lies in the routing window at hand while
# all its access points lie outside it (DRT-1231), on a net that the round
# did not touch. Round 2 of run 2026-12-25-clock-leaves stopped so at a
# verdict queue flop in its third pass, after 566 faults in the first and 185
# in the second. Routing on in the same session from the state that the stop
# left ended with 181 spacing violations, and routing the round's database
# again with the router's net ordering seed set, or on the access points that
# the database holds, either stopped at the same pin after the same counts or
# could not start (the router needs its own pin access first).
#
# So a round routes from a database written after global routing
# (5_4_eco_guided.odb). When detailed routing does not end clean, the round
# writes its reason to eco_reroute.txt, adds the pin that it stopped on, if
# any, to eco_reroute_pins.txt, and writes no routed database. make then
# routes the same database again (eco_reroute.tcl), at most twice, on the
# guides that global routing left in it. After a stop on a pin, the first
# attempt takes the wires off the nets of the listed pins, so that the first
# pass routes those nets afresh to their access points. Otherwise, and when
# that attempt does not end clean either, the wires come off every net and
# the whole block is routed from its guides. A round that still does not end
# clean fails.

# Routes the block; returns {} when the router ends clean, or a list of the
# reason and the pin that it stopped on ("" when it did not stop on a pin).
proc eco_detail_route { } {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  set report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
  file delete -force $report
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $report -verbose 1 {*}$route_args } message]
  set output [utl::teeStringEnd]
  if { $failed } {
    if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin] } {
      return [list "detailed routing stopped on $pin, which has no access point in its window (DRT-1231)" $pin]
    }
    return [list "detailed routing stopped: $message" ""]
  }
  if { ![file exists $report] } {
    error "Detailed routing wrote no violation report $report."
  }
  set file [open $report]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  if { $violations > 0 } {
    return [list "detailed routing ended with $violations violations" ""]
  }
  return {}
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
proc eco_route_round { } {
  set result [eco_detail_route]
  if { $result eq {} } {
    eco_route_finish
    return
  }
  lassign $result reason pin
  puts "The round is not routed clean: $reason"
  if { $pin ne "" } {
    set file [open $::env(RESULTS_DIR)/eco_reroute_pins.txt a]
    puts $file $pin
    close $file
  }
  set file [open $::env(RESULTS_DIR)/eco_reroute.txt w]
  puts $file $reason
  close $file
}

# The wires that an attempt to route the round again takes off: "pins" for the
# nets of the listed pins, after a first stop on a pin; "all" for every net,
# after any other end or a "pins" attempt. scopes_done lists the scopes of the
# attempts made so far; after an "all" attempt there is none left.
proc eco_reroute_scope { reason scopes_done } {
  if { [lsearch -exact $scopes_done all] >= 0 } {
    error "Routing every net afresh did not end clean: $reason"
  }
  if { [llength $scopes_done] == 0 && [regexp {\(DRT-1231\)$} $reason] } {
    return pins
  }
  return all
}

# Takes the wires off the given nets, so that detailed routing routes them
# afresh on their guides; returns how many had wires.
proc eco_destroy_wires { nets } {
  set count 0
  foreach net [lsort -unique $nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
