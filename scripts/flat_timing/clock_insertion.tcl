# Insertion is measured with the constraints' OCV derates, as every other
# target is. Before the tree the clocks are propagated here only to fill the
# table.
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set sinks [all_registers -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock] && $pin ni $sinks} {
      lappend sinks $pin
    }
  }
}

# Each sink's insertion is the rising arrival at its clock pin less the time
# of the source edge that launched it, taken from the start of the same
# path, so an inverting branch is counted correctly.
set table [open $::env(FLAT_CLOCK_TABLE) w]
puts $table "tree [expr {$::clock_tree_built ? "built" : "none"}]"
puts $table "corner $corner"
set unclocked 0
foreach pin $sinks {
  set name [get_full_name $pin]
  set group top
  regexp {^(u_slice\d+)/} $name -> group
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    incr unclocked
    puts $table "unclocked $name $group"
    continue
  }
  set start [$path start_path]
  puts $table [format "sink %s %s %s %.1f" $name $group [get_full_name [$start pin]] \
    [sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]]]
}
close $table
say "clock table: [llength $sinks] sinks, $unclocked without a clock arrival"
