# A late derate of 1.7 on every delay, with the netlist unchanged, puts the
# insertion over 595 ps at every corner, so the clock tree check must fail
# its insertion at SS, TT and FF. A check that left the derates out would
# pass.
set_timing_derate -late 1.7
