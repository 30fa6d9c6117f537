# COPIES
# The committed RTL is the gold copy and the patched RTL the mutant. Both are read
# under the same view, which masks what the specification leaves open and holds
# the invariants that the induction needs.
set work $::env(PROOF_DIR)

proc listed {file} {
  set channel [open $file]
  set names [lsearch -all -inline -not [lmap line [split [read $channel] \n] {string trim $line}] {}]
  close $channel
  return $names
}

proc selected {file args} {
  yosys tee -q -o $file select -list {*}$args
  return [lmap entry [listed $file] {lindex [split $entry /] 1}]
}

set ignored [listed $::env(PROOF_IGNORE)]

foreach {copy rtl} [list gold $::env(PROOF_GOLD_RTL) gate $::env(PROOF_MUTANT_RTL)] {
  set sources [lsearch -all -inline -not [lsort [glob $rtl/phb_*.sv]] */phb_pkg.sv]
  # Read as synthesis reads it (--compat=vcs allows a use ahead of its declaration).
  yosys read_slang --compat=vcs --top proof_view $rtl/phb_pkg.sv {*}[lsort [glob $rtl/wrappers/*.sv]] {*}$sources \
    $::env(PROOF_MODELS) $::env(PROOF_VIEW)
  yosys hierarchy -top proof_view
  yosys proc
  yosys flatten

  # MACRO READ WORDS
  # Each macro's read word becomes an input that both copies share. With the
  # pins compared, one shared word stands for any content of the macro. This
  # must come before any clean-up, which would tie the undriven word to x.
  yosys expose -input w:*u_macro.sensed

  # MACRO PINS
  # The proof models read no pin but the enable, so the pins are made outputs
  # before a clean-up could drop them. Both copies must drive the same pins,
  # except the ignored ones, so they write the same rows and read one address.
  set pins w:*u_macro.*_in
  foreach name $ignored {
    append pins " w:$name %d"
  }
  yosys expose {*}$pins
  yosys opt_clean

  # CLOCK GATES
  # Each gate's flops move to its clock with its enable as their own, which is
  # what the gate's latch gives a flop on a rising edge. Scan is held off in
  # the view, so each gate's test enable must be tied low.
  foreach gate [selected $work/gates.txt t:ICGx1_ASAP7_75t_R] {
    set wrapper [string range $gate 0 end-6]
    if {[selected $work/scan.txt c:$gate %x:+\[SE\] c:$gate %d] ne {}} {
      error "$gate has a test enable that is not tied low"
    }
    set flops [selected $work/flops.txt c:$gate %x:+\[GCLK\] c:$gate %d %co t:\$dff %i]
    set loads [selected $work/loads.txt c:$gate %x:+\[GCLK\] c:$gate %d %co w:* %d c:$gate %d]
    if {[llength $flops] == 0 || [llength $flops] != [llength $loads]} {
      error "$gate clocks something other than plain flops: $loads"
    }
    foreach flop $flops {
      yosys chtype -set \$dffe c:$flop
      yosys setparam -set EN_POLARITY 1 c:$flop
      yosys connect -port $flop EN $wrapper.enable
      yosys connect -port $flop CLK $wrapper.clk
    }
    yosys delete c:$gate
  }
  yosys select -assert-none t:ICGx1_ASAP7_75t_R
  yosys memory
  yosys opt_clean

  # COMPARED STATE
  # Every register but the ignored ones becomes an output. Each ignored name
  # must be found, so a renamed register is never dropped unseen.
  set registers w:*
  foreach name $ignored {
    yosys select -assert-count 1 w:$name
    append registers " w:$name %d"
  }
  yosys expose -dff {*}$registers
  yosys tee -q -o $work/$copy.outputs select -list o:*
  yosys rename proof_view $copy
  yosys design -stash $copy
}

# MITER
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten -make_outputs -make_assert gold gate miter
yosys hierarchy -top miter
yosys opt_clean
yosys tee -q -o $work/miter.stat stat
