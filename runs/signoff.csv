name,figure,value
lilypad_phb,bench_egress_gbps,97.38
lilypad_phb,bench_ingress_gbps,97.48
lilypad_phb,bench_one_bank_gbps,200.7
lilypad_phb,bench_verdict_latency_cycles,9
lilypad_phb,bench_window_end_ns,2260
lilypad_phb,bench_window_start_ns,1010
lilypad_phb,cell_area_um2,5478.17
lilypad_phb,core_area_um2,205473
lilypad_phb,die_area_um2,208092
lilypad_phb,excepted_endpoints,360
lilypad_phb,exceptions,20
lilypad_phb,hold_slack_ns,-0.292931
lilypad_phb,max_delays_ns,1.25
lilypad_phb,period_ns,1.25
lilypad_phb,power_mw,405.107
lilypad_phb,setup_slack_ns,-0.016379
lilypad_phb,synth_cells,34020
lilypad_phb,timed_endpoints,38126
lilypad_phb,wire_length_um,603646
phb_slice,bench_egress_gbps,102.4
phb_slice,bench_ingress_gbps,102.4
phb_slice,bench_one_bank_gbps,200.7
phb_slice,bench_verdict_latency_cycles,9
phb_slice,bench_window_end_ns,3793
phb_slice,bench_window_start_ns,2543
phb_slice,cell_area_um2,4883.76
phb_slice,core_area_um2,30970
phb_slice,die_area_um2,32509.2
phb_slice,excepted_endpoints,0
phb_slice,exceptions,8
phb_slice,hold_slack_ns,0.000497
phb_slice,period_ns,1.25
phb_slice,power_mw,95.8258
phb_slice,setup_slack_ns,0.024686
phb_slice,synth_cells,29205
phb_slice,timed_endpoints,35114
phb_slice,wire_length_um,434141
