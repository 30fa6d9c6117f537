source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# MODE
# The flow leaves the mode pins free, because a constant net gets neither
# buffers nor hold repair, and the collar select alone has over 1,000 loads.
if { ![info exists ::env(FLOW_MODE_PINS_FREE)] } {
  # Scan shift is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # Clock gates follow their functional enables outside scan test.
  set_case_analysis 0 [get_ports test_mode]
  # The SRAM collars select the functional side outside memory BIST.
  set_case_analysis 0 [get_ports bist_mode]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
set core_clock [at_mean_arrival clk_core]

# Ingress
set_input_delay {*}$core_clock -max 800 [get_ports -filter "direction == input" in_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" in_*]
set_output_delay {*}$core_clock -max 800 [get_ports -filter "direction == output" in_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" in_*]

# Egress
set_input_delay {*}$core_clock -max 850 [get_ports -filter "direction == input" out_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" out_*]
set_output_delay {*}$core_clock -max 850 [get_ports -filter "direction == output" out_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" out_*]

# Context lookups, verdicts and events
set_input_delay {*}$core_clock -max 625 [get_ports -filter "direction == input" {ctx_* vd_*}]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" {ctx_* vd_*}]
set_output_delay {*}$core_clock -max 625 [get_ports -filter "direction == output" {ctx_* vd_* evt_*}]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" {ctx_* vd_* evt_*}]

# Settings, BIST and reset
set_input_delay {*}$core_clock -max 625 [get_ports -filter "direction == input" {cfg_* bist_* rst_core_n}]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" {cfg_* bist_* rst_core_n}]
set_output_delay {*}$core_clock -max 625 [get_ports -filter "direction == output" bist_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" bist_*]

# Scan
set_input_delay {*}$core_clock -max 625 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core_clock -max 625 [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out[*]]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
