# CLOCK PINS AT THE TYPICAL CORNER
# Clock pin slew is judged at the typical corner, so this session loads that
# corner alone (CORNERS names it) on its own extraction of the routed slice.
# The global router keeps only the nets between clock buffers to
# CLOCK_ROUTING_LAYERS; a leaf net is routed like a signal, mostly on M2 and
# M3. On the routed slice of run 2026-12-24-relayout, 85% of the leaf wire lay
# on M2 and M3, and one drop-run leaf whose registers lie 19 to 42 um from
# its buffer read up to 101 ps at TT over 107 um of wire, while the tree's
# own leaf check, on placement estimates, had read it under 45 ps.
# Each register clock pin over ECO_CLOCK_SLEW is listed with its net and
# position; eco.tcl puts the listed pins of a net behind buffers of their own.
source $::env(SHARED_FLOW_DIR)/eco_extract.tcl
source $::env(FLOW_SDC_TCL)
read_flow_sdc
set_propagated_clock [all_clocks]

set corner [lindex $::env(CORNERS) 0]
if { $corner ne "typical" } {
  error "The clock pin check runs at the typical corner, not $corner."
}
set limit $::env(ECO_CLOCK_SLEW)
set lines {}
set count 0
set worst 0.0
foreach pin [all_registers -clock_pins] {
  incr count
  set slew [get_property $pin slew_max]
  if { $slew eq "" } {
    error "No slew at clock pin [get_full_name $pin]."
  }
  set worst [expr { max($worst, $slew) }]
  if { $slew > $limit } {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    lappend lines [list [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [format %.1f $slew]]
  }
}
if { $count == 0 } {
  error "No register clock pin found."
}

set file [open $::env(ECO_CLOCK_LIST) w]
foreach line $lines {
  puts $file $line
}
close $file
puts "typical: [llength $lines] of $count register clock pins over $limit ps, worst [format %.1f $worst] ps"
foreach line $lines {
  puts $line
}
