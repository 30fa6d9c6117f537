# MODE PINS DURING GLOBAL PLACEMENT
# The timing-driven placer's buffering stops on the scan enable's port
# buffer (RSZ-2008, wire step options empty, 5,462 loads), so the mode pins
# are held at their functional values in this session only. repair_design
# buffers them in the next step, which reads the flow's SDC afresh.
set_case_analysis 0 [get_ports {scan_en test_mode mbist_mode}]
