# CLOCK GATES ON PORT ENABLES
# Each clock gate whose enable misses setup on the extracted routed database
# is listed for the ECO. Extraction drops the router's patches, so this
# session never writes the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]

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
