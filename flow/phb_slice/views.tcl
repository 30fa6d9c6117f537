# LIBRARIES
# One corner a session. With several corners loaded, the fast view got the
# slow corner's clock-to-output, which hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# The views are of func mode, with its case analysis. write_timing_model
# counts the clock port's driving cell into every arc, so the SDC is read
# without its driving cells.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } { }
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_MODE_PINS_FREE)
read_sdc $::env(FLOW_SDC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name phb_slice_$corner $::env(RESULTS_DIR)/phb_slice_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/phb_slice.lef
}
