# SLOW NETS AND CLOCK PINS ON THE ROUTED TOP
# One corner a session (CORNERS names it), on this session's own extraction.
# Lists each net with a load pin over ECO_REPEAT_SLEW, slice pins included:
# the slice's Liberty view sets no limit on its inputs, so the resizer never
# saw the ingress lanes' slew at a slice pin, and neither does the top's
# timing, while the slice's first cell inside gets it. At the typical
# corner it also lists each register or macro clock pin over
# ECO_CLOCK_SLEW, since the clock pin slew limit is judged there.
# eco_repeat.tcl mends what is listed.
source $::env(SHARED_FLOW_DIR)/eco_extract.tcl
source $::env(FLOW_SDC_TCL)
read_flow_sdc

set corner [lindex $::env(CORNERS) 0]
set limit $::env(ECO_REPEAT_SLEW)
set clock_limit $::env(ECO_CLOCK_SLEW)
set lines {}
set clock_nets {}
foreach net [get_nets *] {
  if { [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
    lappend clock_nets $net
    continue
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if { $worst > $limit } {
    lappend lines [list net [get_full_name $net] [format %.1f $worst] $worst_pin]
  }
}
set data_count [llength $lines]

if { $corner eq "typical" } {
  foreach net $clock_nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
      if { ![get_property $pin is_register_clock] && ![$master isBlock] } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew ne "" && $slew > $clock_limit } {
        lappend lines [list clock [get_full_name $pin] [format %.1f $slew]]
      }
    }
  }
}

set file [open $::env(ECO_REPEAT_LIST) w]
foreach line $lines {
  puts $file $line
}
close $file
puts "$corner: $data_count nets over $limit ps at a load,\
  [expr { [llength $lines] - $data_count }] clock pins over $clock_limit ps"
foreach line $lines {
  puts $line
}
