create_clock -name clk -period 1250 [get_ports clk]
