name,figure,value
phb_slice,bench_egress_gbps,97.38
phb_slice,bench_ingress_gbps,97.48
phb_slice,bench_one_bank_gbps,200.7
phb_slice,bench_verdict_latency_cycles,9
phb_slice,bench_window_end_ns,2260
phb_slice,bench_window_start_ns,1010
phb_slice,cell_area_um2,4876.08
phb_slice,core_area_um2,30027.8
phb_slice,die_area_um2,31543.7
phb_slice,excepted_endpoints,0
phb_slice,exceptions,8
phb_slice,hold_slack_ns,0.001656
phb_slice,period_ns,1.25
phb_slice,power_mw,93.3844
phb_slice,setup_slack_ns,0.02125
phb_slice,synth_cells,29718
phb_slice,timed_endpoints,35097
phb_slice,wire_length_um,450121
