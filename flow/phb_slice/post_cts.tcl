# CLOCK LEAVES
# The tree builder caps each branch at a share of its region's sinks, so a
# register far from the rest can end on a leaf across the slice. Routed, such
# a leaf read 78 ps of slew at TT. On a leaf whose estimated sink slew at the
# slow corner passes CTS_LEAF_SLEW, each register further than CTS_LEAF_REACH
# from its buffer gets a buffer of its own halfway along the wire. Timing
# repair and legalization follow in the shared script.
proc leaf_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_slew { iterm } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin slew_max]
}

proc gap { iterm inst } {
  lassign [$iterm getAvgXY] found x y
  lassign [$inst getLocation] inst_x inst_y
  return [expr { abs($x - $inst_x) + abs($y - $inst_y) }]
}

# Leaf nets with their register sinks and worst estimated sink slew.
proc clock_leaves { block } {
  estimate_parasitics -placement
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { [$net getSigType] ne "CLOCK" || $driver eq "NULL"
         || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set sinks [leaf_sinks $net]
    if { [llength $sinks] == 0 } {
      continue
    }
    set worst 0
    foreach sink $sinks {
      set worst [expr { max($worst, [sink_slew $sink]) }]
    }
    lappend leaves [list $net $sinks $worst]
  }
  return $leaves
}

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reach [expr { $::env(CTS_LEAF_REACH) * [$block getDbUnitsPerMicron] }]
set count 0
foreach entry [clock_leaves $block] {
  lassign $entry net sinks worst
  if { $worst <= $::env(CTS_LEAF_SLEW) } {
    continue
  }
  set leaf_buffer [[$net getFirstOutput] getInst]
  lassign [$leaf_buffer getLocation] buffer_x buffer_y
  foreach sink $sinks {
    if { [gap $sink $leaf_buffer] <= $reach } {
      continue
    }
    lassign [$sink getAvgXY] found x y
    set name [[$sink getInst] getName]
    set middle [list [expr { ($x + $buffer_x) / 2.0 / [$block getDbUnitsPerMicron] }] \
                     [expr { ($y + $buffer_y) / 2.0 / [$block getDbUnitsPerMicron] }]]
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [sta::find_pin "$name/[[$sink getMTerm] getName]"] \
      -location $middle -buffer_name clkbuf_reach_$count -net_name clknet_reach_$count
    set reach_net [$sink getNet]
    $reach_net setSigType CLOCK
    set reach_buffer [[$reach_net getFirstOutput] getInst]
    puts "$name: [format %.1f [expr { [gap $sink $leaf_buffer] / [$block getDbUnitsPerMicron] }]] um from [$leaf_buffer getName], [$reach_buffer getName] halfway"
    incr count
  }
}
puts "$count clock buffers for far registers"

source $::env(SHARED_FLOW_DIR)/post_cts.tcl
