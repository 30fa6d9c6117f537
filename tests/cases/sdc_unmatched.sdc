# Constraints with two faults that check_sdc.tcl must report: a port name
# that matches nothing, and a direction filter that leaves nothing.
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_case_analysis 0 [get_ports scan_enable]
set_output_delay -clock clk_core -max 625 [get_ports -filter "direction == output" cfg_*]
