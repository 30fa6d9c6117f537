source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_reg}]

# MODE
# The flow leaves the mode pins free, because a constant net gets neither
# buffers nor hold repair, and scan_en alone reaches every scan flop.
if { ![info exists ::env(FLOW_MODE_PINS_FREE)] } {
  # Scan shift is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # Clock gates follow their functional enables outside scan test.
  set_case_analysis 0 [get_ports test_mode]
  # The directory collars and the slices select the functional side outside memory BIST.
  set_case_analysis 0 [get_ports mbist_mode]
} else {
  # In the flow scan_en and test_mode get the shift period, so their nets are buffered but not
  # timed at speed: from a 625 ps budget, scan_en reached its 5,462 scan enables 1.5 ns late. A
  # false path would leave those enables unconstrained. mbist_mode keeps its budget.
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The directory SRAMs have only a typical view, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# PORT BUDGETS
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# Ingress
set_input_delay {*}$core_clock -max 500 [get_ports -filter "direction == input" in_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" in_*]
set_output_delay {*}$core_clock -max 500 [get_ports -filter "direction == output" in_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" in_*]

# Egress
set_input_delay {*}$core_clock -max 560 [get_ports -filter "direction == input" out_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" out_*]
set_output_delay {*}$core_clock -max 560 [get_ports -filter "direction == output" out_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" out_*]

# Verdicts
set_input_delay {*}$core_clock -max 680 [get_ports -filter "direction == input" vd_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" vd_*]
set_output_delay {*}$core_clock -max 680 [get_ports -filter "direction == output" vd_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" vd_*]

# Register port
set_input_delay {*}$reg_clock -max 5000 [get_ports -filter "direction == input" reg_*]
set_input_delay {*}$reg_clock -min 0 [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$reg_clock -max 5000 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$reg_clock -min 0 [get_ports -filter "direction == output" reg_*]

# Scan and BIST
set_input_delay {*}$core_clock -max 625 [get_ports {scan_en test_mode scan_in[*] mbist_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode scan_in[*] mbist_mode}]
set_output_delay {*}$core_clock -max 625 [get_ports {scan_out[*] mbist_done mbist_fail}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*] mbist_done mbist_fail}]

# Resets
# The maximum delay below bounds every path from the reset pins and ignores clock latency, so
# these delays count from the clock's source. Counted from the registers' mean arrival they would
# add that arrival (about 500 ps) to a bound that leaves it out.
set_input_delay -clock clk_core -max 625 [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg -max 625 [get_ports rst_reg_n]
set_input_delay -clock clk_reg -min 0 [get_ports rst_reg_n]

# ASYNCHRONOUS RESETS
# Both reset pins are asynchronous and reach only the first stage of their own reset
# synchronizer, so each path is bounded to one core period from the pin.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# A reset edge has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# CLOCK DOMAIN CROSSINGS
# clk_core and clk_reg are asynchronous. Every crossing is a toggle into a two-flop synchronizer
# or data held stable by that handshake, so core-to-register paths are bounded to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The same bound holds for register-to-core crossings.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Asynchronous crossings have no hold relation, core to register.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Nor register to core.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
