read_db $::env(VIEW_DB)
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}

# NETLIST
# Cells with supply pins alone (taps, fillers, decaps) are left out, as the
# flow's final netlist leaves them out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)

# PARASITICS
# Extracted as the flow's final stage extracts them, so a routed database
# stands in for its final one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
