set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set prefix $::env(FLAT_PREFIX)
set failures 0
set summary [open $prefix.summary w]
proc say {text} {
  puts $::summary $text
  puts $text
}
proc verdict {ok item text} {
  say [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

source [file join [file dirname [info script]] .. sta common.tcl]

# LIBRARIES AND NETLISTS
# Each slice copy is bound to the slice's own netlist, never to its timing
# model, so the top's paths run through the slice's gates.
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design lilypad_phb

set slices [lsort [lmap cell [get_cells -filter "ref_name == phb_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  error "Expected four phb_slice instances in lilypad_phb, found [llength $slices]."
}

check_bound
say "flat timing $mode $corner: [llength [get_cells -hierarchical *]] instances, [join $slices {, }] on the slice netlist"

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
lassign [unannotated_drivers $prefix.annotation] unannotated partial missing
verdict [expr {![llength $missing] && $partial == 0}] parasitics/annotated \
  [string trim "[llength $missing] drivers with loads and $partial partly without parasitics\
    [lrange $missing 0 2]"]

# CONSTRAINTS
# The slices' SRAM views are typical only, and the slice's own constraints
# give them twice the OCV margin. The top's constraints name only its
# directory SRAM, so the slices' margin is applied here as well.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  say "case [file tail $::env(FLAT_CASE)]"
  source $::env(FLAT_CASE)
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLOCK GATES IN SCAN SHIFT
set held [hold_test_enables]
if {[llength $held]} {
  say "clock gates: [llength $held] test enables at 1 held unknown"
}

# SETUP AND HOLD
say "clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violations [sta::endpoint_violation_count $side]
  say [format "FIGURE flat_%s_%s_%s_wns_ps %.1f" $mode $corner $check $wns]
  say [format "FIGURE flat_%s_%s_%s_tns_ps %.1f" $mode $corner $check $tns]
  say [format "FIGURE flat_%s_%s_%s_violations %d" $mode $corner $check $violations]
  verdict [expr {$wns >= 0}] $check/$mode/$corner \
    [format "WNS %.1f ps, TNS %.1f ps, %d endpoints failing" $wns $tns $violations]
}

# ACROSS THE SLICE BOUNDARY
# Every path through a slice port reaches a leaf load on the far side of it,
# inside the slice for an input and outside for an output, so the worst
# slack through a port is the worst slack at those loads. The bits of a bus
# count as one port, over the four copies. Clock pins are left out, since
# the tree is judged by the clock tree check.
set worst {}
foreach slice $slices {
  foreach port_pin [get_pins $slice/*] {
    set port [regsub {\[\d+\]$} [string range [get_full_name $port_pin] [string length $slice/] end] {}]
    set inward [expr {[get_property $port_pin direction] eq "input"}]
    set connected [$port_pin connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {![$pin is_leaf] || ![$pin is_load] || [get_property $pin is_clock] ||
          [string match $slice/* [get_full_name $pin]] != $inward} {
        continue
      }
      foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {$slack eq "" || abs($slack) > 1e20} {
          continue
        }
        if {![dict exists $worst $port $side] || $slack < [lindex [dict get $worst $port $side] 0]} {
          dict set worst $port $side [list $slack $pin]
        }
      }
    }
    $connected finish
  }
}

set boundary_worst {max {} min {}}
foreach port [lsort [dict keys $worst]] {
  set line [format "     port %-20s" $port]
  foreach {check side} {setup max hold min} {
    if {[dict exists $worst $port $side]} {
      lassign [dict get $worst $port $side] slack pin
      append line [format "  %s %8.1f ps" $check $slack]
      if {![llength [dict get $boundary_worst $side]] || $slack < [lindex [dict get $boundary_worst $side] 0]} {
        dict set boundary_worst $side [list $slack $pin]
      }
    } else {
      append line [format "  %s %8s   " $check none]
    }
  }
  if {[dict exists $worst $port max]} {
    set pin [lindex [dict get $worst $port max] 1]
    set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
    append line "  [get_full_name [[$path start_path] pin]] -> [get_full_name $pin]"
  }
  say $line
}
foreach {check side} {setup max hold min} {
  if {![llength [dict get $boundary_worst $side]]} {
    verdict 0 $check/boundary "no constrained path crosses a slice boundary"
    continue
  }
  lassign [dict get $boundary_worst $side] slack pin
  say [format "FIGURE flat_%s_%s_%s_boundary_wns_ps %.1f" $mode $corner $check $slack]
  report_checks -path_delay $side -through $pin -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $prefix.boundary_$check.rpt
}

# TOP INTERFACES
source [file join [file dirname [info script]] interfaces.tcl]

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $prefix.hold.rpt

# CLOCK INSERTION
if {[info exists ::env(FLAT_CLOCK_TABLE)] && $::env(FLAT_CLOCK_TABLE) ne ""} {
  source [file join [file dirname [info script]] clock_insertion.tcl]
}

say "note: the SRAMs have typical views only, so these figures are estimates"
say [expr {$failures ? "RESULT fail" : "RESULT pass"}]
close $summary
