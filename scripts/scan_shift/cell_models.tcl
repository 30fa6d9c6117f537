# STANDARD CELLS FROM LIBERTY
# Yosys turns each cell's function and ff or latch group into a plain model.
# It skips the integrated clock gates, whose state is a statetable.
set liberty_files $::env(CELL_LIBERTY)
set output $::env(CELL_MODELS)
foreach liberty $liberty_files {
  yosys read_liberty -ignore_miss_func $liberty
}
yosys write_verilog -noattr $output

# CLOCK GATES
# Every latch_posedge_precontrol gate gets the same model: the latch is open
# while CLK is low and holds ENA or SE, and GCLK is CLK and the latch. They
# go in a file of their own, which the scan port proof reads as black boxes.
set gates {}
foreach liberty $liberty_files {
  set channel [open $liberty]
  if {[string match *.gz $liberty]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  foreach {match cell kind} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?clock_gating_integrated_cell\s*:\s*"?(\w+)"?} $text] {
    if {$kind ne "latch_posedge_precontrol"} {
      error "$cell is a $kind clock gate, which has no model here"
    }
    lappend gates $cell
  }
  close $channel
}

set channel [open $::env(CLOCK_GATE_MODELS) w]
foreach gate [lsort -unique $gates] {
  puts $channel "module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"
}
close $channel
if {[llength $gates] == 0} {
  error "no clock gate in $liberty_files"
}
