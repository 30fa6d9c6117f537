# DATABASE AND PARASITICS
source $::env(SHARED_FLOW_DIR)/eco_extract.tcl

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival,
# which is chosen again here on the extracted clock tree, as sign-off does.
source $::env(FLOW_SDC_TCL)
read_flow_sdc

# CLOCK GATES ON PORT ENABLES
# Each clock gate whose enable misses setup is listed for the ECO.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set slack [get_property [sta::find_pin "[$inst getName]/ENA"] slack_max]
  puts "[$inst getName]/ENA setup slack [format %.1f $slack] ps"
  if { $slack < 0 } {
    lappend gates [$inst getName]
  }
}

set file [open $::env(ECO_GATE_LIST) w]
puts $file [join $gates \n]
close $file
puts "[llength $gates] clock gates listed for the ECO"

# HOLD AT THE INPUT PORTS
# Endpoints of port paths below the ECO's margin at either corner, by the
# rule in port_hold.tcl.
source $::env(SLICE_FLOW_DIR)/port_hold.tcl
set endpoints [port_hold_list $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_STAGE_DELAY) $::env(ECO_HOLD_SETUP_RESERVE)]
set file [open $::env(ECO_HOLD_LIST) w]
puts $file [join $endpoints \n]
close $file

# SLEW AND REGISTER HOLD BY VT SWAP
# A swap between Vt flavors keeps the cell's footprint and pins, so it needs
# no placement or routing. Each net over its slew limit gets its driver one
# Vt faster, then the fastest, until the net meets the limit. A register path
# below zero hold gets its launching register one Vt slower, where the
# register keeps the setup reserve. Each swap is made here and timed before
# it is listed.
proc vt_name { master flavor } {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavor" name
  return $name
}

# Database names escape the brackets that the timer's names carry bare.
proc db_inst { name } {
  return [sta::sta_to_db_inst [sta::find_instance $name]]
}

proc slew_violators { } {
  set path $::env(RESULTS_DIR)/5_4_eco_slew.rpt
  report_check_types -max_slew -violators > $path
  set file [open $path]
  set report [read $file]
  close $file
  set pins {}
  foreach line [split $report \n] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin] } {
      lappend pins $pin
    } elseif { [string match *VIOLATED* $line] } {
      error "Unparsed slew line: $line"
    }
  }
  return [lsort -unique $pins]
}

# Slews are mended to a target under the Liberty limit of 320 ps, since
# sign-off's extraction reads a few ps apart from this one. A net whose slew
# is mostly its wire needs several steps of drive: a 48-load net went from
# 321 ps with BUFx6f to 312 ps with BUFx10.
set reserve $::env(ECO_HOLD_SETUP_RESERVE)
set swaps {}
set sizes {}
set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
for { set round 0 } { $round < 4 } { incr round } {
  set drivers {}
  foreach name [slew_violators] {
    set pin [sta::find_pin $name]
    if { [get_property $pin direction] ne "output" } {
      set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    }
    lappend drivers [get_full_name [get_cells -of_objects $pin]]
  }
  foreach name [lsort -unique $drivers] {
    set inst [db_inst $name]
    set master [[$inst getMaster] getName]
    set faster [vt_name $master [expr { [string match *_R $master] ? "L" : "SL" }]]
    if { $faster eq $master || [[ord::get_db] findMaster $faster] eq "NULL" } {
      # An inverter or buffer already at the fastest Vt takes the next drive
      # strength, which needs legalization and routing in the ECO.
      if { [regexp {^(INV|BUF)x(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> kind strength suffix flavor_name] } {
        set stronger ""
        foreach candidate [list ${kind}x[expr { $strength + 1 }]$flavor_name ${kind}x[expr { $strength + 1 }]f$flavor_name \
                             ${kind}x[expr { $strength + 2 }]$flavor_name ${kind}x[expr { $strength + 2 }]f$flavor_name] {
          if { [[ord::get_db] findMaster $candidate] ne "NULL" } {
            set stronger $candidate
            break
          }
        }
        if { $stronger ne "" } {
          replace_cell $name $stronger
          dict set sizes [$inst getName] $stronger
          puts "$name $master to $stronger for slew"
          continue
        }
      }
      puts "$name ($master) over its slew limit, no faster Vt or size"
      continue
    }
    replace_cell $name $faster
    dict set swaps [$inst getName] $faster
    puts "$name $master to $faster for slew"
  }
}
puts "[llength [slew_violators]] pins over $::env(ECO_SLEW_TARGET) ps after the swaps"
set_max_transition 320 [current_design]
puts "[llength [slew_violators]] pins over their slew limit after the swaps"

# NET SPLITS
# A long net whose slew is mostly its wire stays over the limit at the
# strongest drive: a 56-load net over 70 um read 325 ps with BUFx12. Every
# net still over the target is listed, and the ECO puts its farther loads
# behind a buffer of their own.
set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
set splits {}
foreach name [slew_violators] {
  set net [get_nets -of_objects [sta::find_pin $name]]
  if { [llength [get_pins -of_objects $net -filter "direction == output"]] } {
    lappend splits [get_full_name $net]
  }
}
set splits [lsort -unique $splits]
set_max_transition 320 [current_design]
set file [open $::env(ECO_SPLIT_LIST) w]
foreach name $splits {
  puts $file $name
}
close $file
puts "[llength $splits] nets listed for a split"

set launches {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  lappend launches [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
}
foreach name [lsort -unique $launches] {
  set inst [db_inst $name]
  set master [[$inst getMaster] getName]
  set slower [vt_name $master [expr { [string match *_SL $master] ? "L" : "R" }]]
  if { $slower eq $master } {
    puts "$name ($master) misses hold, no slower Vt"
    continue
  }
  replace_cell $name $slower
  set worst_setup 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set worst_setup [expr { min($worst_setup, [get_property $pin slack_max]) }]
  }
  if { $worst_setup < $reserve } {
    replace_cell $name $master
    puts "$name stays $master: [format %.1f $worst_setup] ps of setup as $slower"
    continue
  }
  dict set swaps [$inst getName] $slower
  puts "$name $master to $slower for hold, setup [format %.1f $worst_setup] ps"
}
puts "worst hold after the swaps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd "min"]]] ps"
puts "worst setup after the swaps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd "max"]]] ps"

set file [open $::env(ECO_SWAP_LIST) w]
dict for { name master } $swaps {
  puts $file [list $name $master]
}
close $file
puts "[dict size $swaps] Vt swaps listed for the ECO"

set file [open $::env(ECO_SIZE_LIST) w]
dict for { name master } $sizes {
  puts $file [list $name $master]
}
close $file
puts "[dict size $sizes] drive strength changes listed for the ECO"
