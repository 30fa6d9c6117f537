# A hold margin no netlist meets: 300 ps of hold uncertainty on every clock,
# read after each mode's constraints, so flat timing must fail hold in every
# mode and corner.
set_clock_uncertainty -hold 300 [all_clocks]
