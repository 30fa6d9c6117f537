# SETUP REPAIR AT GLOBAL ROUTE
# The stock repair after global routing is skipped (see config.mk): it
# buffers nets that cross a slice, and the legalizer can't reach a row from
# over the slice. Here repair_timing works on the global-route parasitics
# with resizing and swaps only, so each move stays on its own row, and the
# changed nets are routed again. Hold is repaired after it.
set block [ord::get_db_block]
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
repair_timing -setup -setup_margin $::env(TOP_GRT_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose

# Hold buffers go beside the endpoint, in the spine or a channel, so they
# may be inserted here. A trial on the tree-database views lost 20 ps of
# hold from the tree to global routing.
# Paths into a slice get TOP_SLICE_HOLD_EXTRA more: the routed top missed
# hold at u_slice2's ingress pins by 15.1 ps at FF where global routing had
# read them at +9.7 ps, since the routed south branch brought the slice's
# clock 12 ps later than its neighbours'. The uncertainty on the slice clock
# pins replaces the clock's own for this repair and is then taken off.
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == phb_slice" *] -filter "name == clk_core"]
set_clock_uncertainty -hold [expr { $::env(TOP_CLOCK_HOLD_UNCERTAINTY) + $::env(TOP_SLICE_HOLD_EXTRA) }] $slice_clock_pins
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_clock_uncertainty -hold $slice_clock_pins

# SLEW REPAIR BY SIZE
# Repeaters placed on placement estimates drove global-route detours of up
# to twice their planned wire, and 24 pins of the routed top broke the
# 320 ps slew limit (up to 620 ps). The buffer or inverter that drives a pin
# within 10% of the limit is given the next drive strength in place, twice
# over, so no cell leaves its row.
set repeater_sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
set inverter_sizes {1 2 3 4 5 6 8 11 13}
set db [ord::get_db]
set_max_transition 288 [current_design]
for { set round 1 } { $round <= 2 } { incr round } {
  estimate_parasitics -global_routing
  with_output_to_variable slew_report { report_check_types -max_slew -violators }
  set sized {}
  set unsized {}
  foreach line [split $slew_report "\n"] {
    if { ![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+} $line -> pin_name] } {
      continue
    }

    # The report prints names unescaped, and the database keeps bus brackets escaped.
    set net NULL
    if { [regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name] } {
      set load [$block findInst $inst_name]
      if { $load eq "NULL" } {
        set load [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if { $load ne "NULL" && [$load findITerm $term_name] ne "NULL" } {
        set net [[$load findITerm $term_name] getNet]
      }
    } elseif { [$block findBTerm $pin_name] ne "NULL" } {
      set net [[$block findBTerm $pin_name] getNet]
    }
    if { $net eq "NULL" } {
      utl::error FLW 962 "slew round $round: $pin_name is not in the database"
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      lappend unsized "$pin_name (port)"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [lsearch $sized [$inst getName]] >= 0 } {
      continue
    }
    if { [regexp {^BUFx(\w+?)_(ASAP7_75t_\w+)$} $master -> size flavour] } {
      set ladder $repeater_sizes
      set kind BUFx
    } elseif { [regexp {^INVx(\w+?)_(ASAP7_75t_\w+)$} $master -> size flavour] } {
      set ladder $inverter_sizes
      set kind INVx
    } else {
      lappend unsized "$pin_name ($master)"
      continue
    }
    set position [lsearch $ladder $size]
    if { $position < 0 || $position == [llength $ladder] - 1 } {
      lappend unsized "$pin_name ($master)"
      continue
    }
    set stronger [$db findMaster $kind[lindex $ladder [expr { $position + 1 }]]_$flavour]
    $inst swapMaster $stronger
    lappend sized [$inst getName]
  }
  utl::info FLW 960 "slew round $round: [llength $sized] drivers sized up"
  foreach entry $unsized {
    utl::warn FLW 961 "slew round $round: driver of $entry is not a repeater, left as it is"
  }
  if { ![llength $sized] } {
    break
  }
}
set_max_transition 320 [current_design]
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
