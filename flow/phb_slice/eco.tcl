# CLOCK GATES ON PORT ENABLES
# A clock gate sits near the root of the tree, so an enable that comes from a
# port budget gets little of the cycle. Each listed gate gets buffers of its
# own on its clock pin, which delay the gate and its branch by about 35 ps.
# The branch is the egress pin register, whose outputs have slack to spare.
source $::env(SCRIPTS_DIR)/load.tcl

# The list comes from eco_check.tcl. With nothing listed the routed database
# is left as the router wrote it.
set file [open $::env(ECO_GATE_LIST)]
set names [string trim [read $file]]
close $file
if { $names eq "" } {
  puts "Every clock gate enable meets setup; the routed database is kept."
  exit
}

load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set gates {}
foreach name [split $names \n] {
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

# LEGALIZE AND ROUTE
# Only the new buffers move. The nets on their pins lose their wires and are
# routed again.
set moved {}
set held {}
foreach inst [$block getInsts] {
  if { [string match eco_clock_gate_* [$inst getName]] } {
    lappend moved $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
