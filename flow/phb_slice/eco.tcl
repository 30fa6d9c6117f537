# CLOCK GATES ON PORT ENABLES
# A clock gate sits near the root of the tree, so an enable that comes from a
# port budget gets little of the cycle. Each listed gate gets buffers of its
# own on its clock pin, which delay the gate and its branch by about 35 ps.
# The branch is the egress pin register, whose outputs have slack to spare.
source $::env(SCRIPTS_DIR)/load.tcl

# The lists come from eco_check.tcl. With nothing listed the routed database
# is left as the router wrote it.
proc read_list { path } {
  set file [open $path]
  set lines [string trim [read $file]]
  close $file
  return [expr { $lines eq "" ? {} : [split $lines \n] }]
}
set names [read_list $::env(ECO_GATE_LIST)]
set holds [read_list $::env(ECO_HOLD_LIST)]
set swaps [read_list $::env(ECO_SWAP_LIST)]
set sizes [read_list $::env(ECO_SIZE_LIST)]
set splits [read_list $::env(ECO_SPLIT_LIST)]
set clock_pins [read_list $::env(ECO_CLOCK_LIST)]
if { [llength $names] == 0 && [llength $holds] == 0 && [llength $swaps] == 0 && [llength $sizes] == 0
     && [llength $splits] == 0 && [llength $clock_pins] == 0 } {
  puts "Every clock gate enable meets setup, every port path hold, every net its slew limit and every clock pin\
    its slew target; the routed database is kept."
  exit
}

load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# VT SWAPS
# Same footprint and pins, so the routing stands. With no other edit the
# database is written as it is.
foreach line $swaps {
  lassign $line name master
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL" } {
    error "Cannot swap $name to $master."
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}
puts "[llength $swaps] Vt swaps"
if { [llength $names] == 0 && [llength $holds] == 0 && [llength $sizes] == 0 && [llength $splits] == 0
     && [llength $clock_pins] == 0 } {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}
set gates {}
foreach name $names {
  lappend gates [$block findInst $name]
}

# EDITS
remove_fillers
global_route -start_incremental
set count 0
foreach inst $gates {
  for { set stage 0 } { $stage < $::env(ECO_CLOCK_GATE_STAGES) } { incr stage } {
    insert_buffer -buffer_cell $::env(ECO_CLOCK_GATE_BUFFER) -load_pins [get_pins "[$inst getName]/CLK"] \
      -buffer_name eco_clock_gate_$count -net_name eco_clock_gate_net_$count
    incr count
  }
}

# Hold buffers go ahead of each listed endpoint of a port path, so they delay
# that endpoint alone.
source $::env(SLICE_FLOW_DIR)/port_hold.tcl
set count [port_hold_insert $holds $::env(ECO_HOLD_BUFFER) eco_hold]
puts "[llength $gates] clock gates and [llength $holds] port endpoints edited, $count hold buffers"

# A stronger drive is wider, so these cells are legalized with the new buffers.
set resized {}
foreach line $sizes {
  lassign $line name master
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL" } {
    error "Cannot size $name to $master."
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  lappend resized $name
}
puts "[llength $resized] drivers given a stronger drive"

# NET SPLITS
# The half of a listed net's loads furthest from its driver moves behind a
# new buffer at their centre.
set count 0
foreach name $splits {
  set net [sta::find_net $name]
  if { $net eq "NULL" || $net eq "" } {
    error "Cannot find net $name to split."
  }
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if { [get_property $pin direction] eq "output" } {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  if { $driver eq "" || [llength $loads] < 2 } {
    error "Net $name has no driver or fewer than two loads to split."
  }
  set origin [[sta::sta_to_db_pin $driver] getBBox]
  set ranked {}
  foreach pin $loads {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set distance [expr { abs([$box xCenter] - [$origin xCenter]) + abs([$box yCenter] - [$origin yCenter]) }]
    lappend ranked [list $distance $pin [$box xCenter] [$box yCenter]]
  }
  set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr { [llength $ranked] / 2 - 1 }]]
  set x 0.0
  set y 0.0
  foreach entry $far {
    set x [expr { $x + [lindex $entry 2] / double([llength $far]) }]
    set y [expr { $y + [lindex $entry 3] / double([llength $far]) }]
  }
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) \
    -load_pins [lmap entry $far { lindex $entry 1 }] -buffer_name eco_split_$count -net_name eco_split_net_$count]]
  $buffer setLocation [expr { round($x) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
  puts "$name: [llength $far] of [llength $loads] loads behind [$buffer getName]"
  incr count
}

# CLOCK LEAVES
# Register clock pins over the target at TT (eco_clock_check.tcl).
source $::env(SHARED_FLOW_DIR)/eco_clock_leaves.tcl
set entries {}
foreach line $clock_pins {
  if { [llength $line] != 5 } {
    error "Unparsed clock pin line: $line"
  }
  lappend entries [list [lindex $line 0] [lindex $line 4]]
}
eco_clock_leaf_buffers $entries $::env(ECO_CLOCK_LEAF_BUFFER) $::env(ECO_CLOCK_GROUP)

# LEGALIZE AND ROUTE
# Only the new buffers and the resized drivers move.
source $::env(SHARED_FLOW_DIR)/eco_steps.tcl
set free {}
foreach inst [$block getInsts] {
  if { [string match eco_* [$inst getName]] || [$inst getName] in $resized } {
    lappend free $inst
  }
}
eco_legalize $free

# Every signal net is routed again on its global-route guides. Routing only
# the new buffers' nets stopped the router three times on pins of untouched
# nets that had lost their access points (DRT-1231), with 1,070 violations
# left after its second pass.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_route $::env(REPORTS_DIR)/5_route_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
