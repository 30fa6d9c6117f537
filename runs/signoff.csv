name,figure,value
lilypad_phb,bench_backlog48_beats,72
lilypad_phb,bench_backlog48_cycles,72
lilypad_phb,bench_duplex48_cycles,1200
lilypad_phb,bench_duplex48_in_beats,1200
lilypad_phb,bench_duplex48_in_gbps,102.4
lilypad_phb,bench_duplex48_out_beats,1200
lilypad_phb,bench_duplex48_out_gbps,102.4
lilypad_phb,bench_egress_gbps,102.4
lilypad_phb,bench_ingress_gbps,102.4
lilypad_phb,bench_one_bank_gbps,200.7
lilypad_phb,bench_verdict_latency_cycles,9
lilypad_phb,bench_window_end_ns,1998
lilypad_phb,bench_window_start_ns,1396
lilypad_phb,cell_area_um2,5682.99
lilypad_phb,core_area_um2,212731
lilypad_phb,die_area_um2,215396
lilypad_phb,excepted_endpoints,456
lilypad_phb,exceptions,22
lilypad_phb,hold_slack_ns,0.007201
lilypad_phb,max_delays_ns,1.25
lilypad_phb,period_ns,1.25
lilypad_phb,power_mw,454.451
lilypad_phb,setup_slack_ns,0.014704
lilypad_phb,synth_cells,34249
lilypad_phb,timed_endpoints,38177
lilypad_phb,wire_length_um,596152
phb_slice,bench_backlog48_beats,72
phb_slice,bench_backlog48_cycles,72
phb_slice,bench_duplex48_cycles,1200
phb_slice,bench_duplex48_in_beats,1200
phb_slice,bench_duplex48_in_gbps,102.4
phb_slice,bench_duplex48_out_beats,1200
phb_slice,bench_duplex48_out_gbps,102.4
phb_slice,bench_egress_gbps,102.4
phb_slice,bench_ingress_gbps,102.4
phb_slice,bench_one_bank_gbps,200.7
phb_slice,bench_verdict_latency_cycles,9
phb_slice,bench_window_end_ns,1998
phb_slice,bench_window_start_ns,1396
phb_slice,cell_area_um2,4852.98
phb_slice,core_area_um2,31352.4
phb_slice,die_area_um2,32900.9
phb_slice,excepted_endpoints,0
phb_slice,exceptions,8
phb_slice,hold_slack_ns,0.001467
phb_slice,period_ns,1.25
phb_slice,power_mw,104.176
phb_slice,setup_slack_ns,0.026024
phb_slice,synth_cells,29388
phb_slice,timed_endpoints,35180
phb_slice,wire_length_um,440186
