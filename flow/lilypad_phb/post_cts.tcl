set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer { master name x y input } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # A net may not share its instance's name: a Verilog module holds both in
  # one name space, and a netlist reader refuses the second.
  set output [clock_net ${name}_out]
  [$inst findITerm Y] connect $output
  return $output
}

proc trunk_buffer { name x y input } {
  return [clock_buffer $::env(TOP_TRUNK_BUFFER) $name $x $y $input]
}

# REGISTER TREE ROOT
# The tree builder drove the top's registers from the clock port, through
# a chain of buffers to the net where the tree first branches. That net's
# driver stays and the chain above it goes.
set port_net [$block findNet [lindex $::slice_clock_pins 0 1]]
set net $port_net
set chain {}
while { 1 } {
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $loads] != 1 } {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    break
  }
  lappend chain $inst
  set net [[$inst findITerm Y] getNet]
}
if { [llength $chain] == 0 } {
  utl::error FLW 960 "the register tree of [$port_net getName] has no root buffer"
}
set tree_root [lindex $chain end]
foreach inst [lrange $chain 0 end-1] {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
[$tree_root findITerm A] disconnect
puts "Register tree root [$tree_root getName], [expr { [llength $chain] - 1 }] buffers above it removed."

# TRUNK
# From the pin down the channel to the spine's centre, which lies midway
# between the four slice clock pins. There the hub feeds the register tree
# and two branches, north and south, each splitting to a buffer beside the
# clock pin of the two slices on its side.
set slice_pins [lmap entry $::slice_clock_pins { lindex $entry 0 }]
set center_x 0
set center_y 0
foreach iterm $slice_pins {
  lassign [pin_center $iterm] x y
  set center_x [expr { $center_x + $x / 4.0 }]
  set center_y [expr { $center_y + $y / 4.0 }]
}
set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set top_row [expr { [[$block getCoreArea] yMax] - 2 * $dbu }]

set net [trunk_buffer clk_trunk_0 $port_x $top_row $port_net]
set net [trunk_buffer clk_trunk_1 $center_x [expr { ($top_row + $center_y) / 2 }] $net]
set hub [trunk_buffer clk_hub $center_x $center_y $net]

# Each slice's buffer stands 2 um off its pin, in the spine.
set leaf_offset [expr { 2 * $dbu }]
set branches {}
foreach side {north south} sign {1 -1} {
  set side_pins [lmap iterm $slice_pins { expr { ([lindex [pin_center $iterm] 1] - $center_y) * $sign > 0 ? $iterm : [continue] } }]
  set row_y [lindex [pin_center [lindex $side_pins 0]] 1]
  set branch [trunk_buffer clk_branch_$side $center_x [expr { ($center_y + $row_y) / 2 }] $hub]
  lappend branches [$block findInst clk_branch_$side]
  foreach iterm $side_pins {
    lassign [pin_center $iterm] x y
    set slice [[$iterm getInst] getName]
    set leaf [trunk_buffer clk_$slice $x [expr { $y - $sign * $leaf_offset }] $branch]
    $iterm connect $leaf
  }
}

# The register tree's root buffer moves beside the hub, since the chain
# that fed it ran down from the pin.
set tree_input [$tree_root findITerm A]
$tree_input connect $hub
$tree_root setLocation [expr { round($center_x) }] [expr { round($center_y) }]

# BALANCE
# A slice's registers see its clock pin's arrival plus the slice's own
# insertion, which its view gives as the earliest and the latest clock tree
# path (neither for a view of a placed slice, whose clock is ideal). The
# midpoint of the two stands for the slice's registers. The side that
# arrives early, the top's register tree or the slice branches, gets buffers
# at the hub until the two are within the tolerance.
proc clock_tree_path { library kind } {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;[^\}]*?cell_rise[^\{]*\{[^\}]*?values\s*\(([^)]*)\)}]
  if { ![regexp $pattern $text -> values] } {
    return 0.0
  }
  set delays [regexp -all -inline {[-0-9.eE+]+} $values]
  return [tcl::mathfunc::$kind {*}$delays]
}
set slice_view [lsearch -inline -glob $::env(SLOW_LIB_FILES) */phb_slice_slow.lib]
set earliest [clock_tree_path $slice_view min]
set latest [clock_tree_path $slice_view max]
set slice_insertion [expr { ($earliest + $latest) / 2.0 }]
puts [format "Slice insertion from its view: %.1f to %.1f ps." $earliest $latest]

set_propagated_clock [all_clocks]
set top_pins {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  if { [regexp {^(SDFH|DLL)} [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend top_pins $pin
  }
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc spread { pins } {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set slice_pin_names [lmap iterm $slice_pins { get_pins [[$iterm getInst] getName]/clk_core }]
set tolerance $::env(TOP_BALANCE_TOLERANCE)
set padding 0

# A delay buffer goes in front of the load pin, beside the hub, and is
# legalized before the next measurement.
proc delay_buffer { name x y load } {
  set output [clock_buffer $::env(TOP_DELAY_BUFFER) $name $x $y [$load getNet]]
  $load connect $output
  return [[ord::get_db_block] findInst $name]
}

proc remove_delay_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc clock_difference { top_pins slice_pins slice_insertion } {
  detailed_placement
  estimate_parasitics -placement
  set top_mean [mean_arrival $top_pins]
  set slice_mean [expr { [mean_arrival $slice_pins] + $slice_insertion }]
  puts [format "Balance: slice registers %.1f ps, top registers %.1f ps." $slice_mean $top_mean]
  return [expr { $slice_mean - $top_mean }]
}

# Only the early side is delayed. Once a step passes the other side, the
# closer of the last two states is kept.
set difference [clock_difference $top_pins $slice_pin_names $slice_insertion]
set sign [expr { $difference > 0 ? 1 : -1 }]
while { abs($difference) > $tolerance } {
  if { $padding == $::env(TOP_BALANCE_MAX_BUFFERS) } {
    utl::error FLW 961 "clock balance still [format %.1f $difference] ps off after $padding delay buffers"
  }
  set step {}
  if { $sign > 0 } {
    lappend step [delay_buffer clk_delay_top_$padding $center_x $center_y $tree_input]
  } else {
    foreach branch $branches {
      lappend step [delay_buffer clk_delay_[$branch getName]_$padding $center_x $center_y [$branch findITerm A]]
    }
  }
  incr padding
  set previous $difference
  set difference [clock_difference $top_pins $slice_pin_names $slice_insertion]
  if { $difference * $sign < 0 } {
    if { abs($difference) > abs($previous) } {
      foreach inst $step {
        remove_delay_buffer $inst
      }
      incr padding -1
      set difference [clock_difference $top_pins $slice_pin_names $slice_insertion]
    }
    break
  }
}

puts [format "Clock insertion at SS: slice pins %s ps, slice insertion %.1f ps, top registers %s ps (mean %.1f), %d delay buffers." \
  [spread $slice_pin_names] $slice_insertion [spread $top_pins] [mean_arrival $top_pins] $padding]
foreach pin $slice_pin_names {
  puts [format "  %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_clock_latency

source $::env(SHARED_POST_CTS_TCL)

# INSERTION AFTER REPAIR
set sram_pins [lmap entry $::sram_clock_pins { get_pins [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName] }]
puts [format "Clock insertion at SS after repair: slice pins %s ps, top registers %s ps (mean %.1f), SRAMs %s ps." \
  [spread $slice_pin_names] [spread $top_pins] [mean_arrival $top_pins] [spread $sram_pins]]
