read_db $::env(VIEW_DB)
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
write_verilog $::env(VIEW_NETLIST)

# Before routing the SPEF holds placement estimates at the platform's wire
# resistance and capacitance, for clock and signal nets alike.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
