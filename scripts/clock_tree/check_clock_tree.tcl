set insertion_limit 595.0
set skew_limit 100.0
set failures 0
proc verdict {ok item text} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}
proc figure {name value} {
  puts [format "FIGURE %s %.1f" $name $value]
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

if {![llength $argv]} {
  puts "usage: check_clock_tree.tcl TABLE..."
  exit 2
}

# Skew across slices is the spread of the four slices' mean insertion. The
# slices are one hardened block with one internal tree, so what differs
# between them is the top's branch to each clock pin, and the mean measures
# that branch without counting the spread inside a slice.
foreach table $argv {
  if {![file readable $table]} {
    verdict 0 clock/table "$table is missing"
    continue
  }
  set tree ""
  set corner ""
  set core {}
  set register {}
  set unclocked {}
  set unparsed 0
  set file [open $table]
  while {[gets $file line] >= 0} {
    if {[regexp {^tree (built|none)$} $line -> tree]} {
      continue
    }
    if {[regexp {^corner (\S+)$} $line -> corner]} {
      continue
    }
    if {[regexp {^sink (\S+) (\S+) (\S+) (-?[0-9.]+)$} $line -> pin group port delay]} {
      switch -- $port {
        clk_core {dict lappend core $group $delay}
        clk_reg {dict lappend register $group $delay}
        default {incr unparsed}
      }
      continue
    }
    if {[regexp {^unclocked (\S+) (\S+)$} $line -> pin group]} {
      lappend unclocked $pin
      continue
    }
    incr unparsed
  }
  close $file

  puts "clock insertion at $corner from [file tail $table], with the OCV derates"
  verdict [expr {$unparsed == 0 && $corner ne ""}] clock/table/$corner "$unparsed lines not understood"
  verdict [expr {$tree eq "built"}] clock/tree/$corner \
    [expr {$tree eq "built" ? "clock tree in the data" : "no clock tree in the data: figures are those of unbuffered clock nets"}]
  verdict [expr {![llength $unclocked]}] clock/sinks/$corner \
    [string trim "[llength $unclocked] sinks without a clock arrival [lrange $unclocked 0 2]"]

  set slices [lsort -dictionary [lsearch -all -inline -glob [dict keys $core] u_slice*]]
  verdict [expr {[llength $slices] == 4 && [dict exists $core top]}] clock/groups/$corner \
    "clk_core reaches [join [lsort -dictionary [dict keys $core]] {, }]"
  if {![llength [dict keys $core]]} {
    continue
  }

  set all {}
  set means {}
  set maxima {}
  dict for {group delays} $core {
    set low [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    set average [mean $delays]
    lappend all {*}$delays
    if {[string match u_slice* $group]} {
      lappend means $average
      lappend maxima $high
    }
    puts [format "     %-9s %6d sinks  min %7.1f  mean %7.1f  max %7.1f ps" $group [llength $delays] $low $average $high]
  }
  set high [tcl::mathfunc::max {*}$all]
  figure clock_${corner}_insertion_max_ps $high
  figure clock_${corner}_insertion_min_ps [tcl::mathfunc::min {*}$all]
  verdict [expr {$high <= $insertion_limit}] clock/insertion/$corner \
    [format "clk_core pin to any flop or SRAM at most %.1f ps, limit %.0f" $high $insertion_limit]

  if {[llength $means]} {
    set skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    set spread [expr {[tcl::mathfunc::max {*}$maxima] - [tcl::mathfunc::min {*}$maxima]}]
    figure clock_${corner}_slice_skew_ps $skew
    verdict [expr {$skew <= $skew_limit}] clock/skew/$corner \
      [format "slice means differ by %.1f ps (maxima by %.1f), limit %.0f" $skew $spread $skew_limit]
  }

  if {[dict exists $register top]} {
    set delays [dict get $register top]
    puts [format "     clk_reg   %6d sinks  min %7.1f  mean %7.1f  max %7.1f ps" [llength $delays] \
      [tcl::mathfunc::min {*}$delays] [mean $delays] [tcl::mathfunc::max {*}$delays]]
    figure clock_${corner}_clk_reg_insertion_max_ps [tcl::mathfunc::max {*}$delays]
  } else {
    verdict 0 clock/clk_reg/$corner "clk_reg reaches no sink at the top"
  }
}

puts "note: the SRAMs' clock pin loads come from typical views only, so these figures are estimates"
puts [expr {$failures ? "CLOCK TREE CHECK FAILED: $failures items" : "CLOCK TREE CHECK PASSED"}]
exit [expr {$failures > 0}]
