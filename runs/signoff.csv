name,figure,value
reassembly_bank,bench_cycles,14486
reassembly_bank,bench_ingress_gbps,128
reassembly_bank,bench_out_beats_per_cycle,0.64
reassembly_bank,bench_read_latency_bank0,6
reassembly_bank,bench_read_latency_bank1,6
reassembly_bank,bench_read_latency_bank2,6
reassembly_bank,bench_read_latency_bank3,6
reassembly_bank,cell_area_um2,15005.3
reassembly_bank,core_area_um2,31366.4
reassembly_bank,die_area_um2,32178
reassembly_bank,excepted_endpoints,0
reassembly_bank,exceptions,4
reassembly_bank,hold_slack_ns,0.010241
reassembly_bank,period_ns,0.7407
reassembly_bank,power_mw,54.617
reassembly_bank,setup_slack_ns,0.029678
reassembly_bank,synth_cells,55187
reassembly_bank,timed_endpoints,98554
reassembly_bank,wire_length_um,567121
