set level $::env(REPORT_LEVEL)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set report $::env(REPORT_FILE)
set partial $report.partial
file delete $report $partial

proc write_line {{text ""}} {
  set file [open $::partial a]
  puts $file $text
  close $file
}

# Files of the project and of its own build folder are named from the
# project's root and those of the kit from $FLOW_HOME. A build folder read
# from elsewhere keeps its absolute path.
proc resolved {path} {
  file dirname [file normalize $path/x]
}

proc project_path {path} {
  set path [file normalize $path]
  foreach {base shown} [list [resolved $::env(REPORT_ROOT)/build] build [resolved $::env(REPORT_ROOT)] {} \
                             [resolved $::env(FLOW_HOME)] {$FLOW_HOME} \
                             [resolved $::env(REPORT_BUILD)] $::env(REPORT_BUILD)] {
    if {[string first $base/ $path] == 0} {
      set rest [string range $path [string length $base/] end]
      return [expr {$shown eq "" ? $rest : "$shown/$rest"}]
    }
  }
  return $path
}

set unreadable {}
proc require_file {path} {
  if {![file readable $path]} {
    lappend ::unreadable $path
  }
  return $path
}

set netlists {}
set spefs {}
if {$level ne "lilypad_phb"} {
  lappend netlists [require_file $::env(REPORT_SLICE_NETLIST)]
  lappend spefs [require_file $::env(REPORT_SLICE_SPEF)]
}
if {$level ne "phb_slice"} {
  lappend netlists [require_file $::env(REPORT_TOP_NETLIST)]
  lappend spefs [require_file $::env(REPORT_TOP_SPEF)]
}
set libraries [lmap library $::env(REPORT_LIBERTY) {require_file $library}]
set sdc [require_file $::env(REPORT_SDC)]
if {[llength $unreadable]} {
  error "Cannot read [join $unreadable {, }]."
}

# HEADER
set titles {
  phb_slice      {phb_slice, the slice alone}
  lilypad_phb    {lilypad_phb, each slice by its Liberty view}
  lilypad_phb_flat {lilypad_phb flat, each slice by its own netlist and SPEF}
}
write_line "Timing report written by scripts/timing_reports/report.tcl (make timing-reports)"
write_line [format "%-10s %s" level [dict get $titles $level]]
write_line [format "%-10s %s, %s" mode $mode [project_path $sdc]]
write_line [format "%-10s %s" corner [string toupper $corner]]
foreach netlist $netlists {
  write_line [format "%-10s %s" netlist [project_path $netlist]]
}
foreach spef $spefs {
  write_line [format "%-10s %s" spef [project_path $spef]]
}
foreach library $libraries {
  write_line [format "%-10s %s" liberty [project_path $library]]
}
write_line "estimate   The SRAMs have typical views only, which are read at every corner, so every"
write_line "           figure in this report is an estimate."

source [file join [file dirname [info script]] .. sta common.tcl]

# LIBRARIES AND NETLISTS
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
set top [expr {$level eq "phb_slice" ? "phb_slice" : "lilypad_phb"}]
link_design $top

set slices {}
if {$top eq "lilypad_phb"} {
  set slices [lsort [lmap cell [get_cells -filter "ref_name == phb_slice" *] {get_full_name $cell}]]
  if {[llength $slices] != 4} {
    error "Expected four phb_slice instances in lilypad_phb, found [llength $slices]."
  }
}

# At the top each slice must be bound to its Liberty view, and in the flat
# level to its netlist.
check_bound
foreach slice $slices {
  set leaf [[get_cells $slice] is_leaf]
  if {$leaf != ($level eq "lilypad_phb")} {
    error "$slice is [expr {$leaf ? "bound to a Liberty view" : "read from a netlist"}] at level $level."
  }
}

# PARASITICS
if {$level eq "lilypad_phb_flat"} {
  read_spef $::env(REPORT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(REPORT_SLICE_SPEF)
  }
} else {
  read_spef [lindex $spefs 0]
}

lassign [unannotated_drivers $partial.annotation] unannotated partly missing
file delete $partial.annotation
if {[llength $missing] || $partly} {
  error "[llength $missing] drivers with loads and $partly partly without parasitics: [lrange $missing 0 4]"
}
write_line [format "%-10s %s" parasitics "every driver with a load annotated, $unannotated drivers without a load"]

# CONSTRAINTS
# The SDC's port budgets count from the registers' mean clock arrival on the
# built tree. In the flat level the top's constraints name only the
# directory SRAMs, so the slices' SRAMs get the slice's own margin here.
set ::clock_tree_built 1
read_sdc $sdc
if {$level eq "lilypad_phb_flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
  write_line [format "%-10s %s" derate "slice SRAMs 0.90 early and 1.10 late, as in the slice's own constraints"]
}
set_propagated_clock [all_clocks]
write_line [format "%-10s %s" clocks "[join [lmap clock [all_clocks] {get_full_name $clock}] {, }], propagated"]

# CLOCK GATES IN SCAN SHIFT
# The held test enables' own checks are left without data and are not
# counted as unconstrained below. The port budgets' reference register was
# chosen before this, by the SDC.
set held [hold_test_enables]
if {[llength $held]} {
  write_line [format "%-10s %s" gates "[llength $held] clock gates with the test enable at 1, held unknown\
    so that the rising clock edge passes (the port budgets' reference register is the SDC's)"]
}
set held_names [lmap pin $held {get_full_name $pin}]

# SLACK BY PATH GROUP
# The worst slack, the total of the negative slacks and the failing
# endpoints of each group, from the worst path to every endpoint. Path ends
# are freed by the next search, so each is read before the next one.
set overall {}
foreach side {max min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {abs($wns) > 1e20} {
    error "No constrained [dict get {max setup min hold} $side] check."
  }
  dict set overall $side [list $wns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}

set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
if {![llength $groups]} {
  error "The constraints give no path group."
}
write_line
write_line "SLACK BY PATH GROUP"
write_line [format "%-6s %-16s %10s %12s %10s" check group "WNS (ps)" "TNS (ps)" failing]
set summary {}
foreach {check side} {setup max hold min} {
  foreach group $groups {
    set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    if {![llength $worst]} {
      write_line [format "%-6s %-16s %10s %12s %10s" $check $group none - -]
      continue
    }
    set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    set failing 0
    foreach end $ends {
      if {[$end slack] < 0} {
        set tns [expr {$tns + [$end slack]}]
        incr failing
      }
    }
    write_line [format "%-6s %-16s %10.1f %12.1f %10d" $check $group $wns [sta::time_sta_ui $tns] $failing]
  }
  lassign [dict get $overall $side] wns tns failing
  write_line [format "%-6s %-16s %10.1f %12.1f %10d" $check "all" $wns $tns $failing]
  dict set summary $check [list $wns $failing]
}

# ELECTRICAL CHECKS
# The violators are counted from the report itself, since OpenSTA's own
# fanout count crashes when no fanout limit is set. The slew and
# capacitance counts must agree with OpenSTA's.
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 1000000 -digits 1 > $partial.violators
set file [open $partial.violators]
set violators [split [read $file] "\n"]
close $file
file delete $partial.violators
set electrical [dict create slew 0 capacitance 0 fanout 0]
set section ""
foreach line $violators {
  if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} {
    continue
  }
  if {[regexp {\(VIOLATED\)$} $line]} {
    if {$section eq ""} {
      error "Violation outside a section of report_check_types: $line"
    }
    dict incr electrical $section
  } elseif {[string trim $line] ne "" && ![regexp {^(Pin|Net)\s+Limit\s|^-+$} $line]} {
    error "Unparsed line of report_check_types: $line"
  }
}
foreach {check count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
  if {[dict get $electrical $check] != $count} {
    error "report_check_types lists [dict get $electrical $check] max $check violations, OpenSTA counts $count."
  }
}

write_line
write_line "ELECTRICAL CHECKS"
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 > $partial.worst
set file [open $partial.worst]
set worst [read $file]
close $file
file delete $partial.worst
dict for {check count} $electrical {
  set limited [regexp -line "^max $check\$" $worst]
  write_line [format "max %-12s %6d violations%s" $check $count [expr {$limited ? "" : ", no limit set"}]]
}
write_line
write_line "Worst pin of each check"
write_line [string trimright $worst]

# UNCONSTRAINED ENDPOINTS
# An endpoint that the constraints leave without a check appears in no
# figure above, so the count is given with the first few names.
check_setup -verbose -unconstrained_endpoints > $partial.unconstrained
set file [open $partial.unconstrained]
set lines [split [string trimright [read $file]] "\n"]
close $file
file delete $partial.unconstrained
set unconstrained 0
set names {}
foreach line $lines {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> unconstrained]} {
    continue
  }
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
if {[llength $names] != $unconstrained} {
  error "check_setup counts $unconstrained unconstrained endpoints and lists [llength $names]."
}
set names [lmap name $names {expr {$name in $held_names ? [continue] : $name}}]
set left_out [expr {$unconstrained - [llength $names]}]
set unconstrained [llength $names]
write_line
write_line "UNCONSTRAINED ENDPOINTS"
write_line "$unconstrained endpoints without a setup or hold check[expr {$left_out ? ", besides $left_out held test enables" : ""}]"
foreach name [lrange $names 0 9] {
  write_line "  $name"
}
if {$unconstrained > 10} {
  write_line "  and [expr {$unconstrained - 10}] more"
}

# WORST PATHS
foreach {check side} {setup max hold min} {
  write_line
  write_line "WORST [string toupper $check] PATH OF EACH GROUP"
  foreach group $groups {
    write_line
    write_line "group $group, $check"
    if {![llength [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]]} {
      write_line "no constrained path"
      continue
    }
    report_checks -path_group [list $group] -path_delay $side -group_path_count 1 -format full_clock_expanded \
      -fields {slew capacitance fanout input_pin} -digits 1 >> $partial
  }
}

# SUMMARY
lassign [dict get $summary setup] setup_wns setup_failing
lassign [dict get $summary hold] hold_wns hold_failing
write_line
write_line [format "SUMMARY %s %s %s setup %.1f hold %.1f failing %d %d electrical %d %d %d unconstrained %d" \
  $level $mode $corner $setup_wns $hold_wns $setup_failing $hold_failing {*}[dict values $electrical] $unconstrained]
write_line "END OF REPORT"
file rename -force $partial $report
