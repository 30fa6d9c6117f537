# CONSTRAINT CHECK
# Each mode's SDC is read in an openroad session of its own, because STA
# can't unload constraints. The flow stops on a get_* that matches nothing,
# on any STA warning while reading, and on anything check_setup reports: an
# unconstrained endpoint, an unclocked register, a port without a delay, a
# loop.
if {[info exists ::env(CHECK_SDC_MODE)]} {
  # One corner is enough to judge the constraints, and loads twice as fast.
  set ::env(CORNERS) slow
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(CHECK_SDC_DB)

  # A query wrapped here records what it was asked when it finds nothing,
  # including a -filter that leaves nothing.
  set ::unmatched {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs} {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [sdc_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }

  utl::redirectStringBegin
  set failed [catch {read_sdc $::env(CHECK_SDC_MODE)} message]
  set reading [utl::redirectStringEnd]
  if {$failed} {
    append reading "\n$message"
  }
  # OpenSTA passes no edge through a clock gate whose enable is held at 1,
  # so the registers behind it look unclocked. In such a mode (shift) the
  # endpoint and clock checks are left to sign-off, which times them.
  set held_open 0
  set gates [sdc_get_cells -quiet -filter "ref_name =~ ICG*" *]
  foreach pin [sdc_get_pins -quiet -of_objects $gates -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
      set held_open 1
    }
  }
  set checks {-multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks}
  if {!$held_open} {
    lappend checks -unconstrained_endpoints -no_clock
  }
  utl::redirectStringBegin
  check_setup -verbose {*}$checks
  set setup [utl::redirectStringEnd]

  set mode [file rootname [file tail $::env(CHECK_SDC_MODE)]]
  set problems 0
  foreach query $::unmatched {
    puts "$mode: matches nothing: $query"
    incr problems
  }
  foreach line [split $reading \n] {
    if {[regexp {WARNING|ERROR|Error|Warning} $line]} {
      puts "$mode: $line"
      incr problems
    }
  }
  foreach line [split [string trim $setup] \n] {
    if {$line ne ""} {
      puts "$mode: $line"
      incr problems
    }
  }
  if {$held_open} {
    puts "$mode: clock gates held open, endpoint and clock checks left to sign-off"
  }
  puts "$mode: $problems constraint problems"
  exit [expr {$problems > 0}]
}

# The modes run side by side, one thread each.
set check_db $::env(OBJECTS_DIR)/check_sdc.odb
write_db $check_db
set sessions {}
foreach sdc $::env(SLICE_SDC_FILES) {
  lappend sessions [file tail $sdc] [open "|env CHECK_SDC_MODE=$sdc CHECK_SDC_DB=$check_db \
    $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 1 $::env(CHECK_SDC_TCL) 2>@1" r]
}
set failed {}
foreach {name session} $sessions {
  puts -nonewline [read $session]
  if {[catch {close $session}]} {
    lappend failed $name
  }
}
file delete $check_db
if {[llength $failed]} {
  utl::error FLW 920 "constraint check failed for [join $failed {, }]"
}
utl::info FLW 921 "constraint check passed for [llength $::env(SLICE_SDC_FILES)] modes"
