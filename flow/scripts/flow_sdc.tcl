# The flow's own SDC lost its sourced procedures when it was written out, so
# the project's SDC is read again. With the tree built, at_mean_arrival
# gives each port budget the register nearest the mean clock arrival as its
# reference pin. The flow leaves the mode pins free so their nets are
# buffered, but their setup belongs to the shift and mbist modes, which
# sign-off times at 100 MHz or holds constant. Their hold stays checked.
proc read_flow_sdc { } {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  if { [env_var_exists_and_non_empty FLOW_STATIC_PINS] } {
    set_false_path -setup -from [get_ports $::env(FLOW_STATIC_PINS)]
  }
}
