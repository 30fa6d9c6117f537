# DATABASE AND PARASITICS
# Extraction drops the router's patches, so this session never writes the
# database. Each corner reads the extracted parasitics of its own: with one
# annotation for both, fast-corner hold read about 6 ps off sign-off's.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_check.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival,
# which is chosen again here on the extracted clock tree, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# CLOCK GATES ON PORT ENABLES
# Each clock gate whose enable misses setup is listed for the ECO.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set slack [get_property [sta::find_pin "[$inst getName]/ENA"] slack_max]
  puts "[$inst getName]/ENA setup slack [format %.1f $slack] ps"
  if { $slack < 0 } {
    lappend gates [$inst getName]
  }
}

set file [open $::env(ECO_GATE_LIST) w]
puts $file [join $gates \n]
close $file
puts "[llength $gates] clock gates listed for the ECO"

# HOLD AT THE INPUT PORTS
# Endpoints of port paths below the ECO's margin at either corner, by the
# rule in port_hold.tcl.
source $::env(SLICE_FLOW_DIR)/port_hold.tcl
set endpoints [port_hold_list $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_STAGE_DELAY) $::env(ECO_HOLD_SETUP_RESERVE)]
set file [open $::env(ECO_HOLD_LIST) w]
puts $file [join $endpoints \n]
close $file
