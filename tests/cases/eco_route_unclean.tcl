# ECO ROUTING THAT DOES NOT END CLEAN
# Runs the top ECO's routing step (eco_detail_route, whose file is the first
# argument) with the router stubbed, on four cases, and passes only when each
# ends as it must:
#   a report with two violations      -> "ended with 2 violations"
#   an empty report                    -> clean
#   a router stop (DRT-1231)           -> "stopped"
#   no report at all                   -> an error
# Usage: tclsh eco_route_unclean.tcl <eco_detail_route.tcl> <two-violation report>
lassign $argv route_file case_report
set work [file normalize [file join [pwd] build eco_route_unclean]]
file delete -force $work
file mkdir $work
set ::env(REPORTS_DIR) $work
foreach name {dbProcessNode VIA_IN_PIN_MIN_LAYER VIA_IN_PIN_MAX_LAYER} {
  unset -nocomplain ::env($name)
}
# The platform's helper, as the flow defines it, for unset variables.
proc append_env_var { list_name var_name prefix has_arg } {
  if { [info exists ::env($var_name)] && $::env($var_name) ne "" } {
    error "$var_name is set in the case"
  }
}
source $route_file

# The stub router acts out the case named in ::router.
proc detailed_route { args } {
  set report [lindex $args [expr { [lsearch -exact $args -output_drc] + 1 }]]
  switch $::router {
    violations { file copy -force $::case_report $report }
    clean { close [open $report w] }
    stop { error "\[ERROR DRT-1231\] Pin u_case/D does not have access point" }
    silent { }
  }
}

set failed 0
proc expect { name pattern } {
  set ::router $name
  set status [catch { eco_detail_route "" } result]
  set outcome [expr { $status ? "error: $result" : "returned: $result" }]
  if { [regexp -- $pattern $outcome] } {
    puts "ok   $name: $outcome"
  } else {
    puts "FAIL $name: $outcome, expected $pattern"
    incr ::failed
  }
}
expect violations {^returned: detailed routing ended with 2 violations$}
expect clean {^returned: $}
expect stop {^returned: detailed routing stopped: .*DRT-1231}
expect silent {^error: Detailed routing wrote no violation report}
if { $failed } {
  puts "ECO ROUTE CASES FAILED"
  exit 1
}
puts "ECO ROUTE CASES PASSED"
