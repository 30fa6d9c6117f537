# LIBRARIES
# One corner a session, as for the slice's views: with several corners
# loaded, every view gets the slow corner's clock-to-output. The slices are
# timed by their own view of the same corner.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
if { [llength [get_libs -quiet phb_slice_$corner]] == 0 } {
  error "No slice view phb_slice_$corner among the $corner libraries."
}

# DATABASE
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# The views are of func mode, with its case analysis on the mode pins.
# write_timing_model counts the clock port's driving cell into every arc,
# so the SDC is read without its driving cells.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } { }
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_MODE_PINS_FREE)
read_sdc $::env(FLOW_SDC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
set view $::env(RESULTS_DIR)/lilypad_phb_$corner.lib
write_timing_model -library_name lilypad_phb_$corner $view

source $::env(SHARED_FLOW_DIR)/view_limits.tcl
add_pin_limits $view

# CLOCK PORT LIMITS
# add_pin_limits passes over clock nets, so clk_core and clk_reg get their
# slew limit here by the same rule: the limit of the loads less the slew
# that the wire adds.
set clock_limits [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "CLOCK" } {
    continue
  }
  set figures [check_figures max_slew [get_nets [$net getName]]]
  if { $figures eq {} } {
    error "Clock port [$bterm getName] has no slew check on its loads."
  }
  lassign $figures limit value
  dict set clock_limits [$bterm getName] [format %.2f [expr { $limit - $value }]]
}

set file [open $view]
set lines [split [read $file] \n]
close $file
set written {}
set pin ""
foreach line $lines {
  lappend written $line
  if { [regexp {^\s*pin\("(.+)"\) \{$} $line -> pin] } {
    continue
  }
  if { $pin ne "" && [regexp {^(\s*)direction : input;$} $line -> indent] && [dict exists $clock_limits $pin] } {
    lappend written "${indent}max_transition : [dict get $clock_limits $pin];"
    dict unset clock_limits $pin
  }
  if { [regexp {^\s*direction : } $line] } {
    set pin ""
  }
}
if { [dict size $clock_limits] > 0 } {
  error "Clock ports not found in the view: [dict keys $clock_limits]"
}
set file [open $view w]
puts -nonewline $file [join $written \n]
close $file

# LIMIT CHECK
# Every signal input must carry a slew limit and every output a load limit.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [[$bterm getNet] getSigType] in { POWER GROUND } } {
    lappend supplies [$bterm getName]
  }
}
set missing {}
set pin ""
foreach line $written {
  if { [regexp {^\s*pin\("(.+)"\) \{$} $line -> pin] } {
    set direction ""
    set limits {}
  } elseif { $pin ne "" } {
    regexp {^\s*direction : (\w+);$} $line -> direction
    if { [regexp {^\s*(max_transition|max_capacitance) : } $line -> attribute] } {
      lappend limits $attribute
    }
    if { [regexp {^\s*timing\(\) \{$|^\s*\}$} $line] } {
      set wanted [dict get { input max_transition output max_capacitance } $direction]
      if { $wanted ni $limits && $pin ni $supplies } {
        lappend missing "$pin ($direction)"
      }
      set pin ""
    }
  }
}
if { [llength $missing] > 0 } {
  error "[llength $missing] pins of [file tail $view] carry no limit: [lrange $missing 0 19]"
}
puts "Every signal pin of [file tail $view] carries its limit"
