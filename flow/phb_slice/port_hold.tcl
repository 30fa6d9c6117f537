# PORT-PATH HOLD
# Shared by the hold pass after global routing and by the ECO on the routed
# database. The port budgets count from the register nearest the mean clock
# arrival, which sign-off chooses on the extracted tree, so both passes read
# the SDC again on the parasitics they have before they list endpoints.

# Each endpoint of a path from an input port with less than margin of hold at
# either corner is listed with as many buffers as the margin needs at the
# fast corner's delay a buffer. A buffer costs about three times that delay
# at the slow corner, so an endpoint keeps at least the setup reserve there.
proc port_hold_list { margin stage_delay reserve } {
  set misses {}
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend misses [list [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
  }

  # The path ends are freed by the next timing query, so the setup slacks
  # are read once the list is copied.
  set endpoints {}
  foreach miss $misses {
    lassign $miss pin hold
    set setup [get_property $pin slack_max]
    set stages [expr { int(ceil(($margin - $hold) / $stage_delay)) }]
    while { $stages > 0 && $setup - 3 * $stages * $stage_delay < $reserve } {
      incr stages -1
    }
    set name [get_full_name $pin]
    puts "$name hold [format %.1f $hold] ps, setup [format %.1f $setup] ps, $stages buffers"
    if { $stages > 0 } {
      lappend endpoints [list $name $stages]
    }
  }
  puts "[llength $endpoints] port endpoints listed for hold buffers"
  return $endpoints
}

# Hold buffers go ahead of each listed endpoint, so they delay that endpoint
# alone. Returns the number of buffers.
proc port_hold_insert { endpoints cell prefix } {
  set count 0
  foreach line $endpoints {
    lassign $line pin stages
    for { set stage 0 } { $stage < $stages } { incr stage } {
      insert_buffer -buffer_cell $cell -load_pins [sta::find_pin $pin] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      incr count
    }
  }
  return $count
}
