# CLOCK WIRES
# The tree is routed on the upper layers, whose resistance is well below the
# platform's default estimate for clock nets.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM CLOCK PINS
# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well ahead of the flops. Their clock pins are taken off the root here and
# joined to the nearest leaf of the register tree after the tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fake* [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [string match *clk [[$iterm getMTerm] getName]] } {
      lappend ::sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Detached [llength $::sram_clock_pins] SRAM clock pins before the tree."
