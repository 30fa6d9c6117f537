# REPEATERS AND CLOCK PINS ON THE ROUTED TOP
# Mends what eco_repeat_check.tcl listed, one list a corner:
# - a clock pin over its slew limit on a net between clock buffers moves to
#   the nearest leaf buffer of its tree, and one on a leaf net goes behind a
#   clock buffer of its own (eco_clock_leaves.tcl);
# - each listed net gets repeaters from repair_design, with every other net
#   held, wires at most ECO_REPEAT_LENGTH long and the wire resistance of
#   the estimate scaled by ECO_WIRE_RES_SCALE.
# Only the new buffers move, and only the nets that they touch are routed
# again.
source $::env(SCRIPTS_DIR)/load.tcl

set net_names {}
set clock_pins {}
foreach path $::env(ECO_REPEAT_LISTS) {
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  foreach line [split $text \n] {
    if { $line eq "" } {
      continue
    }
    switch [lindex $line 0] {
      net { dict set net_names [lindex $line 1] 1 }
      clock { dict set clock_pins [lindex $line 1] [lindex $line 2] }
      default { error "Unparsed line in $path: $line" }
    }
  }
}
set net_names [dict keys $net_names]
puts "[llength $net_names] nets and [dict size $clock_pins] clock pins listed"
if { [llength $net_names] == 0 && [dict size $clock_pins] == 0 } {
  puts "Nothing listed; the routed database is kept."
  exit
}

load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set ::before {}
foreach inst [$block getInsts] {
  dict set ::before [$inst getName] 1
}
remove_fillers
# Detailed routing keeps to M7, and the tree's nets between buffers to M6 and
# M7, as in the route stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
global_route -start_incremental
set dirty {}

# CLOCK PINS
# The tree builder hung a few registers straight on a net between clock
# buffers, 50 um from its driver. Such a pin moves to the nearest leaf
# buffer of the same tree (its name ends as the net's), which drives only
# registers, one buffer later.
proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set leaf_pins {}
dict for { name slew } $clock_pins {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    error "No pin $name."
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { ![regexp {^clknet_[0-9]+_[0-9]+_[0-9]+_(.*)$} [$net getName] -> root] } {
    lappend leaf_pins [list $name $slew]
    continue
  }
  lassign [inst_centre [$iterm getInst]] x y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if { ![string match "clkbuf_leaf_*_$root" [$inst getName]] } {
      continue
    }
    lassign [inst_centre $inst] bx by
    set distance [expr { abs($bx - $x) + abs($by - $y) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "No leaf buffer of $root for $name."
  }
  set leaf_net [[$best findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $leaf_net
  lappend dirty $net $leaf_net
  puts "$name moves from [$net getName] to [$leaf_net getName] of [$best getName],\
    [format %.1f [expr { $best_distance / 1000.0 }]] um away"
}

source $::env(SHARED_FLOW_DIR)/eco_clock_leaves.tcl
eco_clock_leaf_buffers $leaf_pins $::env(ECO_CLOCK_LEAF_BUFFER) $::env(ECO_CLOCK_GROUP)

# REPEATERS
# Every net that is not listed is held, so repair_design edits only the
# listed ones. The design-wide slew limit covers the slice pins too.
# A net marked not to be touched (a port's own net) is reported and left.
set listed {}
foreach name $net_names {
  set sta_net [sta::find_net $name]
  if { $sta_net eq "NULL" } {
    error "No net $name."
  }
  set net [sta::sta_to_db_net $sta_net]
  if { [$net isDoNotTouch] } {
    puts "$name is marked not to be touched and gets no repeater"
    continue
  }
  dict set listed $net $name
}
set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $listed $net] || [$net isDoNotTouch] } {
    continue
  }
  $net setDoNotTouch 1
  lappend held $net
}

# The estimate takes the platform's signal wire figures with the resistance
# scaled: on the listed nets the unscaled estimate read 0.4 to 2.1 times the
# slews of the extracted layout.
proc signal_rc { rc_file } {
  set file [open $rc_file]
  set text [read $file]
  close $file
  if { ![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $text -> res cap] } {
    error "No signal wire figures in $rc_file."
  }
  return [list $res $cap]
}
lassign [signal_rc $::env(PLATFORM_DIR)/setRC.tcl] res cap
set_wire_rc -signal -resistance [expr { $res * $::env(ECO_WIRE_RES_SCALE) }] -capacitance $cap
set_max_transition $::env(ECO_REPAIR_SLEW) [current_design]
estimate_parasitics -placement
repair_design -max_wire_length $::env(ECO_REPEAT_LENGTH) -match_cell_footprint -verbose
foreach net $held {
  $net setDoNotTouch 0
}

# In the rounds after the first (ECO_SPLIT = 1), a listed net that
# repair_design left, its estimate under the target and no wire over the
# length, gets one buffer: at the midpoint for one load, at the loads'
# centre for more. After the first round an 85-load net still read 338 ps
# at its loads, 40 um of M2 and M3 from its BUFx24.
proc net_buffered { net } {
  foreach iterm [$net getITerms] {
    if { ![dict exists $::before [[$iterm getInst] getName]] } {
      return 1
    }
  }
  return 0
}
set split 0
dict for { net name } $listed {
  if { !$::env(ECO_SPLIT) || [net_buffered $net] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    puts "[$net getName] is driven by a port and gets no buffer"
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if { $iterm ne $driver } {
      lappend points [inst_centre [$iterm getInst]]
    }
  }
  if { [llength $points] == 1 } {
    lappend points [inst_centre [$driver getInst]]
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  set x [ord::dbu_to_microns [expr { $sum_x / [llength $points] }]]
  set y [ord::dbu_to_microns [expr { $sum_y / [llength $points] }]]
  insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -net [sta::find_net $name] -location [list $x $y] \
    -buffer_name eco_split_$split -net_name eco_split_net_$split
  puts "$name: $::env(ECO_SPLIT_BUFFER) at [format %.1f $x] [format %.1f $y]"
  incr split
}
puts "$split nets split by one buffer"

set added {}
set is_added {}
foreach inst [$block getInsts] {
  if { ![dict exists $::before [$inst getName]] } {
    lappend added $inst
    dict set is_added $inst 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend dirty $net
      }
    }
  }
}
puts "[llength $added] repeaters added"
# A listed net that got no repeater keeps its wire; resizing kept footprints.
dict for { net _ } $listed {
  foreach iterm [$net getITerms] {
    if { [dict exists $is_added [$iterm getInst]] } {
      lappend dirty $net
      break
    }
  }
}

# LEGALIZE
# Only the new repeaters move.
source $::env(SHARED_FLOW_DIR)/eco_steps.tcl
eco_legalize [dict keys $is_added]
foreach inst $added {
  set box [$inst getBBox]
  puts "[$inst getName] [[$inst getMaster] getName] at\
    [format %.1f [expr { [$box xMin] / 1000.0 }]] [format %.1f [expr { [$box yMin] / 1000.0 }]]"
}

# ROUTE
# The touched nets lose their wires and are routed again on new guides; the
# rest of the layout stands.
source [file join [file dirname [info script]] eco_detail_route.tcl]
puts "[eco_destroy_wires $dirty] nets to route again"

# Detailed routing starts from a database of its own (eco_detail_route.tcl).
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_guided.odb
eco_route_round
