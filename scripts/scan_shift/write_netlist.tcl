read_db $::env(NETLIST_DB)
if {[info exists ::env(NETLIST_CASE)] && $::env(NETLIST_CASE) ne ""} {
  puts "applying [file tail $::env(NETLIST_CASE)]"
  source $::env(NETLIST_CASE)
}

# PHYSICAL-ONLY CELLS
# Taps, fillers and decaps have no signal pin, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
