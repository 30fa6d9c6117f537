# CLOCK LEAVES
# The global router keeps only the nets between clock buffers to
# CLOCK_ROUTING_LAYERS and routes a leaf net like a signal, mostly on M2 and
# M3, so a leaf can read over its clock pin slew once routed although the
# tree's estimate passed it. Each entry is {pin slew}. The listed pins of a
# net are grouped worst first: a group takes the listed pins within
# group_reach um of its worst one and moves behind a clock buffer of its own,
# at the group's centre, or halfway along the wire for a lone register.
# Returns the new buffers.
proc eco_clock_leaf_buffers { entries buffer_cell group_reach } {
  set leaves [dict create]
  foreach entry $entries {
    lassign $entry name slew
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      error "Cannot find clock pin $name."
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      error "Clock pin $name has no shape."
    }
    dict lappend leaves [$iterm getNet] [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $slew]
  }

  set buffers {}
  dict for { net pins } $leaves {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      error "Clock net [$net getName] has no driving cell."
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_x [ord::dbu_to_microns $driver_x]
    set driver_y [ord::dbu_to_microns $driver_y]
    set left [lsort -real -decreasing -index 3 $pins]
    while { [llength $left] > 0 } {
      lassign [lindex $left 0] - worst_x worst_y
      set group {}
      set rest {}
      foreach entry $left {
        lassign $entry - x y
        if { abs($x - $worst_x) + abs($y - $worst_y) <= $group_reach } {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set left $rest

      set x 0.0
      set y 0.0
      foreach entry $group {
        set x [expr { $x + [lindex $entry 1] / [llength $group] }]
        set y [expr { $y + [lindex $entry 2] / [llength $group] }]
      }
      if { [llength $group] == 1 } {
        set x [expr { ($x + $driver_x) / 2.0 }]
        set y [expr { ($y + $driver_y) / 2.0 }]
      }
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell \
        -load_pins [lmap entry $group { lindex $entry 0 }] -location [list $x $y] \
        -buffer_name eco_clock_leaf_[llength $buffers] -net_name eco_clock_leaf_net_[llength $buffers]]]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      puts "[$net getName]: [llength $group] clock pins behind [$buffer getName] at [format %.1f $x] [format %.1f $y]"
      lappend buffers $buffer
    }
  }
  puts "[llength $buffers] clock buffers on [dict size $leaves] leaf nets"
  return $buffers
}
