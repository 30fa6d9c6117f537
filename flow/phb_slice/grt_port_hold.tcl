# PORT-PATH HOLD AT GLOBAL ROUTE
# The tree's repair chose each port budget's reference register on placement
# parasitics. Sign-off chooses it on the extracted tree, and the slice's first
# routed sign-off missed hold by up to 13.9 ps at 191 input ports, which
# then cost an ECO and a second detailed route. Here the SDC is read again
# on the global-route parasitics, and endpoints of port paths below a margin
# wider than the ECO's get their hold buffers before detailed routing.
source $::env(SLICE_FLOW_DIR)/port_hold.tcl

source $::env(FLOW_SDC_TCL)
read_flow_sdc
estimate_parasitics -global_routing

set endpoints [port_hold_list $::env(GRT_HOLD_MARGIN) $::env(ECO_HOLD_STAGE_DELAY) $::env(ECO_HOLD_SETUP_RESERVE)]
if { [llength $endpoints] > 0 } {
  global_route -start_incremental
  set count [port_hold_insert $endpoints $::env(ECO_HOLD_BUFFER) grt_hold]
  puts "[llength $endpoints] port endpoints, $count hold buffers at global route"
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_hold.rpt
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
