source $::env(SHARED_PRE_CTS_TCL)

# SLICE CLOCK PINS
# The slices are fed by the trunk, which is built above the register tree
# once that exists, so their clock pins stay off the tree builder's net.
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "phb_slice" } {
    continue
  }
  set iterm [$inst findITerm clk_core]
  lappend ::slice_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Detached [llength $::slice_clock_pins] slice clock pins before the tree."
