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
# An endpoint of a port path below the hold margin at either corner gets
# buffers ahead of it, as many as the margin needs at the fast corner's
# delay a buffer. The buffers cost about three times that delay at the slow
# corner, so an endpoint keeps at least the setup reserve there.
set margin $::env(ECO_HOLD_MARGIN)
set stage_delay $::env(ECO_HOLD_STAGE_DELAY)
set reserve $::env(ECO_HOLD_SETUP_RESERVE)
set misses {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
  lappend misses [list [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
}

# The path ends are freed by the next timing query, so the setup slacks are
# read once the list is copied.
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

set file [open $::env(ECO_HOLD_LIST) w]
puts $file [join $endpoints \n]
close $file
puts "[llength $endpoints] port endpoints listed for hold buffers"
