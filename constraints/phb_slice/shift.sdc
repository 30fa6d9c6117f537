source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# MODE
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Clock gates are held open so every chain shifts.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$core_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max 5000 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
