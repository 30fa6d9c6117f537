# DETAILED ROUTING OF AN ECO ROUND, AGAIN
# Routes the round's database from after global routing once more, on its
# guides, with the wires taken off the nets that eco_reroute_scope
# (eco_detail_route.tcl) names for this attempt: those of the pins that
# detailed routing stopped on, or every net. Fails when no attempt is left.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_guided.odb 5_route.sdc
# The same layers as the round's own routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
source $::env(SHARED_FLOW_DIR)/eco_steps.tcl
source [file join [file dirname [info script]] eco_detail_route.tcl]

proc read_lines { path } {
  if { ![file exists $path] } {
    return {}
  }
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  return [split $text \n]
}
set reason [string trim [join [read_lines $::env(RESULTS_DIR)/eco_reroute.txt] \n]]
if { $reason eq "" } {
  error "No reason in $::env(RESULTS_DIR)/eco_reroute.txt."
}
set scopes_file $::env(RESULTS_DIR)/eco_reroute_scopes.txt
set scope [eco_reroute_scope $reason [read_lines $scopes_file]]
set file [open $scopes_file a]
puts $file $scope
close $file
puts "The last attempt: $reason; this attempt takes the wires off the nets of the scope '$scope'."

set block [ord::get_db_block]
set nets {}
if { $scope eq "pins" } {
  foreach pin_name [read_lines $::env(RESULTS_DIR)/eco_reroute_pins.txt] {
    # The router names a pin by its instance, as the database does, and its
    # terminal after the last slash.
    set inst [$block findInst [file dirname $pin_name]]
    if { $inst eq "NULL" || [set iterm [$inst findITerm [file tail $pin_name]]] eq "NULL" } {
      error "No pin $pin_name."
    }
    lappend nets [$iterm getNet]
    puts "[[$iterm getNet] getName] of $pin_name is routed afresh"
  }
  if { [llength $nets] == 0 } {
    error "No pin listed in $::env(RESULTS_DIR)/eco_reroute_pins.txt."
  }
} else {
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      lappend nets $net
    }
  }
}
puts "[eco_destroy_wires $nets] nets lose their wires and are routed from their guides"
eco_route_round
