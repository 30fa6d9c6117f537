# ECO ROUTING THAT DOES NOT END CLEAN
# Runs the top ECO's routing step (eco_detail_route, whose file is the first
# argument) with the router stubbed, on five cases, and passes only when each
# ends as it must:
#   a report with two violations      -> "ended with 2 violations", no pin
#   an empty report                    -> clean
#   a stop on a pin (DRT-1231)         -> "stopped on" the pin, and the round
#                                         lists the pin for the next attempt
#   a stop for another reason          -> "stopped", no pin
#   no report at all                   -> an error
# and then the scope of the wires that each attempt to route the round again
# takes off (eco_reroute_scope):
#   a first stop on a pin              -> pins
#   a stop on a pin after a pins try   -> all
#   violations, no attempt yet         -> all
#   a stop on another ground           -> all
#   any end after an all attempt       -> an error
# Usage: tclsh eco_route_unclean.tcl <eco_detail_route.tcl> <two-violation report>
lassign $argv route_file case_report
set work [file normalize [file join [pwd] build eco_route_unclean]]
file delete -force $work
file mkdir $work
set ::env(REPORTS_DIR) $work
set ::env(RESULTS_DIR) $work
foreach name {dbProcessNode VIA_IN_PIN_MIN_LAYER VIA_IN_PIN_MAX_LAYER} {
  unset -nocomplain ::env($name)
}
# The platform's helper, as the flow defines it, for unset variables.
proc append_env_var { list_name var_name prefix has_arg } {
  if { [info exists ::env($var_name)] && $::env($var_name) ne "" } {
    error "$var_name is set in the case"
  }
}
# The logger's capture of the router's output.
namespace eval utl {
  proc teeStringBegin { } { set ::captured "" }
  proc teeStringEnd { } { return $::captured }
}
source $route_file

# The stub router acts out the case named in ::router.
proc detailed_route { args } {
  set report [lindex $args [expr { [lsearch -exact $args -output_drc] + 1 }]]
  switch $::router {
    violations { file copy -force $::case_report $report }
    clean { close [open $report w] }
    stop_pin {
      append ::captured "\[ERROR DRT-1231\] Pin u_case\\\[0\\\]/D does not have access point\n"
      error DRT-1231
    }
    stop_other {
      append ::captured "\[ERROR DRT-0155\] Guide in net n1 uses layer M8\n"
      error DRT-0155
    }
    silent { }
  }
}

set failed 0
proc outcome { script } {
  set status [catch { uplevel #0 $script } result]
  return [expr { $status ? "error: $result" : "returned: $result" }]
}
proc expect { name outcome pattern } {
  if { [regexp -- $pattern $outcome] } {
    puts "ok   $name: $outcome"
  } else {
    puts "FAIL $name: $outcome, expected $pattern"
    incr ::failed
  }
}
foreach { case pattern } {
  violations {^returned: \{detailed routing ended with 2 violations\} \{\}$}
  clean {^returned: $}
  stop_pin {^returned: \{detailed routing stopped on u_case\\\[0\\\]/D, which has no access point in its window \(DRT-1231\)\} \{u_case\\\[0\\\]/D\}$}
  stop_other {^returned: \{detailed routing stopped: DRT-0155\} \{\}$}
  silent {^error: Detailed routing wrote no violation report}
} {
  set ::router $case
  expect $case [outcome eco_detail_route] $pattern
}

# A round that stops on a pin lists it and gives its reason for the next
# attempt.
set ::router stop_pin
eco_route_round
set pins [string trim [read [set file [open $work/eco_reroute_pins.txt]]]]
close $file
set reason [string trim [read [set file [open $work/eco_reroute.txt]]]]
close $file
expect round_pins "returned: $pins" {^returned: u_case\\\[0\\\]/D$}
expect round_reason "returned: $reason" {\(DRT-1231\)$}

# The scope of each attempt to route the round again.
set pin_stop {detailed routing stopped on u_case\[0\]/D, which has no access point in its window (DRT-1231)}
foreach { case reason scopes pattern } [list \
  scope_first_stop  $pin_stop {} {^returned: pins$} \
  scope_second_stop $pin_stop {pins} {^returned: all$} \
  scope_violations  {detailed routing ended with 2 violations} {} {^returned: all$} \
  scope_other_stop  {detailed routing stopped: DRT-0155} {} {^returned: all$} \
  scope_after_all   $pin_stop {pins all} {^error: Routing every net afresh did not end clean} \
  scope_all_first   {detailed routing ended with 181 violations} {all} {^error: Routing every net afresh did not end clean} \
] {
  expect $case [outcome [list eco_reroute_scope $reason $scopes]] $pattern
}

if { $failed } {
  puts "ECO ROUTE CASES FAILED"
  exit 1
}
puts "ECO ROUTE CASES PASSED"
