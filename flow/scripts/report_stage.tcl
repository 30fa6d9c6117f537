# STAGE REPORT
# Timing at the slow corner in the main mode, read from the project's own
# SDC with scan flops, clock gates, derates and uncertainty, on placement
# parasitics with ideal clocks before the tree. Also the utilization, the
# cell count and the Vt mix.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
if {[string match {[45]_*} $stage] || [string match 6_* $stage]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set prefix $::env(REPORTS_DIR)/$stage
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > ${prefix}_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > ${prefix}_hold_fast.rpt

# LONG PATHS
# Start, end, slack and logic depth of the worst setup paths, for the RTL.
set long [open ${prefix}_long_paths.txt w]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path_end slack]
  if {$slack >= 0} {
    break
  }
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend cells [regsub {/[^/]*$} [get_property $pin full_name] {}]
  }
  set levels [expr {max(0, [llength [lsort -unique $cells]] - 2)}]
  puts $long [format "%8.1f ps  %3d levels  %s -> %s" $slack $levels \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $long

# FIGURES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set area [expr {$area + $inst_area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

set summary [open ${prefix}_summary.txt w]
puts $summary [format "stage %s" $stage]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $summary [format "hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $summary [format "utilization_pct %.1f" [expr {100 * $area / $core_area}]]
puts $summary [format "core_um2 %.1f" $core_area]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "cells %d" $cells]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
puts [exec cat ${prefix}_summary.txt]
