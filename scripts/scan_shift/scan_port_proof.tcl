# DESIGN
# Cell functions come from the Liberty models. Clock gates, SRAMs and any
# hardened block read as black boxes, so their pins become cut points below.
set design $::env(PROOF_DESIGN)
set log_dir $::env(PROOF_DIR)
yosys read_verilog $::env(CELL_MODELS)
yosys read_verilog -lib $::env(CLOCK_GATE_MODELS)

# The SRAM models pull in a SystemVerilog fault package that this reader
# can't parse, so the macros' Liberty views give their black boxes.
foreach library $::env(PROOF_MACRO_LIBS) {
  if {![file exists $library]} {
    error "no Liberty view $library"
  }
  yosys read_liberty -lib $library
}
foreach blackbox $::env(PROOF_BLACKBOXES) {
  yosys read_verilog -lib $blackbox
}
yosys read_verilog $::env(PROOF_NETLIST)
yosys hierarchy -check -top $design
yosys proc
yosys flatten

# FUNCTIONAL AND BIST MODES
# scan_en and test_mode are held low, as the func and mbist constraints set
# them. mbist_mode stays free, so both modes are covered.
yosys delete -port w:scan_en w:test_mode
yosys connect -nounset -set scan_en 1'b0
yosys connect -nounset -set test_mode 1'b0
yosys opt_clean

# BLOCKS WITH CHAINS
# A hardened block's scan_in pins continue the chains into it. They are left
# out of the comparison, and its scan_en and test_mode pins must be low,
# which its own proof assumes.
set chain_blocks {}
if {[info exists ::env(PROOF_CHAIN_BLOCKS)] && $::env(PROOF_CHAIN_BLOCKS) ne ""} {
  foreach block $::env(PROOF_CHAIN_BLOCKS) {
    yosys tee -q -o $log_dir/instances.txt select -list t:$block
    set channel [open $log_dir/instances.txt]
    foreach line [split [read $channel] \n] {
      if {[regexp "^$design/(\\S+)\$" [string trim $line] -> instance]} {
        lappend chain_blocks $instance
      }
    }
    close $channel
  }
  if {[llength $chain_blocks] == 0} {
    error "no instance of $::env(PROOF_CHAIN_BLOCKS) in $design"
  }
}

# CUT POINTS
# Every flop becomes a free input (its output) and an output (its next state
# and clock). Every black-box pin becomes an output if it is an input, and a
# free input if it is an output. One clock step then is combinational.
yosys expose -evert-dff -evert t:*

foreach instance $chain_blocks {
  yosys delete -output "w:$instance.scan_in"
}

# ENDPOINTS REACHED FROM SCAN_IN
# An output outside the structural fan-out of scan_in can't depend on it, so
# only the reached outputs are compared.
yosys select -set reached w:scan_in %co*
yosys tee -q -o $log_dir/endpoints.txt select -list @reached o:* %i
yosys delete -output o:* @reached %d
foreach instance $chain_blocks {
  foreach pin {scan_en test_mode} {
    yosys expose "w:$instance.$pin"
  }
}
yosys opt_clean
yosys tee -o $log_dir/cone_stat.txt stat

# BLOCK MODE PINS
foreach instance $chain_blocks {
  foreach pin {scan_en test_mode} {
    yosys sat -verify -prove "$instance.$pin" 0 $design
  }
}

# MITER
# The second copy sees scan_in tied low. If every compared output is equal
# for every state and input, none depends on scan_in. This covers the
# multicycle from scan_in only: whether scan_out is sampled in functional
# mode is up to the chip around the block, and no netlist proof settles it.
yosys rename $design cone
yosys copy cone cone_tied
yosys cd cone_tied
yosys rename scan_in scan_in_cut
yosys delete -port w:scan_in_cut
yosys connect -nounset -set scan_in_cut $::env(PROOF_SCAN_BITS)'b0
yosys add -input scan_in [expr {$::env(PROOF_SCAN_BITS)}]
yosys cd

yosys miter -equiv -flatten cone cone_tied miter
yosys hierarchy -top miter
yosys opt -fast
yosys sat -verify -prove trigger 0 -show-ports miter
