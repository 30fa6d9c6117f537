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
