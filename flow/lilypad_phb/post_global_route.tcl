# SETUP REPAIR AT GLOBAL ROUTE
# The stock repair after global routing is skipped (see config.mk): it
# buffers nets that cross a slice, and the legalizer can't reach a row from
# over the slice. Here repair_timing works on the global-route parasitics
# with resizing and swaps only, so each move stays on its own row, and the
# changed nets are routed again. Hold is repaired after it.
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
repair_timing -setup -setup_margin $::env(TOP_GRT_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose

# Hold buffers go beside the endpoint, in the spine or a channel, so they
# may be inserted here. A trial on the tree-database views lost 20 ps of
# hold from the tree to global routing.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# NETS ACROSS A SLICE
# Over a slice only M7 is free. A net whose global route is more than half
# as long again as its pins' bounding box has gone round a slice instead,
# and is listed with the length of its guides.
set block [ord::get_db_block]
set listed 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2 } {
    continue
  }
  set box [$net getTermBBox]
  set hpwl [expr { [ord::dbu_to_microns [expr { [$box dx] + [$box dy] }]] }]
  if { $hpwl < 50 } {
    continue
  }
  set length 0
  foreach guide [$net getGuides] {
    set guide_box [$guide getBox]
    set length [expr { $length + [ord::dbu_to_microns [expr { max([$guide_box dx], [$guide_box dy]) }]] }]
  }
  if { $length > 1.5 * $hpwl } {
    puts [format "Detour: %s routes %.0f um for a %.0f um bounding box." [$net getName] $length $hpwl]
    incr listed
  }
}
puts "$listed two-pin nets of 50 um or more route over 1.5 times their bounding box."

# LAYERS FOR DETAILED ROUTING
# M8 served global routing only (pre_global_route.tcl) and carries no guide.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
