# STEPS SHARED BY THE STA SESSIONS

# Only tap, fill and decap cells may be left without a timing view.
proc check_bound {} {
  set unbound {}
  foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {[$inst is_leaf] && [get_property $inst liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      dict incr unbound $cell
    }
  }
  if {[dict size $unbound]} {
    error "Cells without a Liberty view: [lrange $unbound 0 9]"
  }
}

# A clock gate whose test enable is a constant 1 keeps only the kit's
# conditional CLK to GCLK arc, which carries the falling edge, and OpenSTA
# drops the arc of the rising edge, so every flop behind it would lose its
# checks. Such test enables are held unknown; the pins are returned.
proc hold_test_enables {} {
  set held {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
  if {[llength $held]} {
    suppress_msg 1521
    set_logic_dc $held
  }
  return $held
}

# Drivers left without parasitics, from report_parasitic_annotation written
# to a file: {unannotated partial missing}. A driver without a net (the
# tree's dummy loads) or whose net has no load (a spare tie cell, an unused
# input port) gets none from extraction and is not in missing.
proc unannotated_drivers {file_name} {
  report_parasitic_annotation -report_unannotated > $file_name
  set file [open $file_name]
  set annotation [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "No driver counts in report_parasitic_annotation."
  }
  set missing {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    if {[regexp {^Found \d+ partially} $line]} {
      break
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "NULL"} {
      continue
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] > ($pin ne "")} {
      lappend missing $name
    }
  }
  return [list $unannotated $partial $missing]
}
