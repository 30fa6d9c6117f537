# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# branch of the nearest ungated leaf. Hanging the pins on leaves directly put
# up to four banks and 500 um of wire on one leaf.
proc ungated_leaf { net root } {
  set driver [$net getFirstOutput]
  while { $driver ne "NULL" } {
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return 0
    }
    set upper [[$inst findITerm A] getNet]
    if { $upper eq "NULL" } {
      return 0
    }
    if { [$upper getName] eq $root } {
      return 1
    }
    set driver [$upper getFirstOutput]
  }
  return 0
}

set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      lappend leaves $net
      break
    }
  }
}

set count 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best NULL
  set best_distance 0
  foreach net $leaves {
    if { ![ungated_leaf $net $root] } {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    error "No ungated leaf of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }

  # The long wire to the SRAM's own buffer cost about 100 ps at SS, so the
  # buffer is fed from further up the tree and arrives with the flops.
  set parent $best
  for { set level 0 } { $level < $::env(SRAM_CLOCK_LEVELS_UP) } { incr level } {
    set output [$parent getFirstOutput]
    if { $output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]] } {
      break
    }
    set parent [[[$output getInst] findITerm A] getNet]
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set name clkbuf_sram_$count
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr count
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name, fed from [$parent getName]"
}
global_connect

# PORT BUDGETS ON THE BUILT TREE
source $::env(FLOW_SDC_TCL)
read_flow_sdc
estimate_parasitics -placement
report_clock_min_period

# REPAIR AND LEGALIZE
# A level may ask for setup margin on the tree alone (CTS_SETUP_SLACK_MARGIN),
# since the floorplan's repair reads SETUP_SLACK_MARGIN too.
if { [env_var_exists_and_non_empty CTS_SETUP_SLACK_MARGIN] } {
  set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
}
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
