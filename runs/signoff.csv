name,figure,value
reassembly_bank,bench_bank_ingress_beats_per_cycle_24byte,0.887
reassembly_bank,bench_bank_ingress_beats_per_cycle_8byte,0.972
reassembly_bank,bench_bank_ingress_beats_per_cycle_8byte_bank2,0.969
reassembly_bank,bench_bank_ingress_beats_per_cycle_8byte_one_context,0.988
reassembly_bank,bench_bank_ingress_beats_per_cycle_8byte_one_context_bank1,1.004
reassembly_bank,bench_bank_ingress_beats_per_cycle_8byte_one_context_swapped,0.949
reassembly_bank,bench_bank_ingress_beats_per_cycle_8byte_pairs_reversed,0.492
reassembly_bank,bench_capture_delay_max_ns_24byte,6
reassembly_bank,bench_capture_delay_max_ns_8byte,13
reassembly_bank,bench_capture_delay_max_ns_8byte_bank2,12
reassembly_bank,bench_capture_delay_max_ns_8byte_one_context,6
reassembly_bank,bench_capture_delay_max_ns_8byte_one_context_bank1,6
reassembly_bank,bench_capture_delay_max_ns_8byte_one_context_swapped,13
reassembly_bank,bench_capture_delay_max_ns_8byte_pairs_reversed,94
reassembly_bank,bench_cycles,14441
reassembly_bank,bench_ingress_gbps,128
reassembly_bank,bench_out_beats_per_cycle,0.64
reassembly_bank,bench_read_latency_bank0,6
reassembly_bank,bench_read_latency_bank1,6
reassembly_bank,bench_read_latency_bank2,6
reassembly_bank,bench_read_latency_bank3,6
reassembly_bank,cell_area_um2,14006.7
reassembly_bank,core_area_um2,31366.4
reassembly_bank,die_area_um2,32178
reassembly_bank,excepted_endpoints,0
reassembly_bank,exceptions,4
reassembly_bank,hold_slack_ns,0.008557
reassembly_bank,period_ns,0.7407
reassembly_bank,power_mw,54.1763
reassembly_bank,setup_slack_ns,0.020185
reassembly_bank,synth_cells,56384
reassembly_bank,timed_endpoints,98658
reassembly_bank,wire_length_um,621294
seaspray_lfe,bench_bank_ingress_beats_per_cycle_24byte,0.887
seaspray_lfe,bench_bank_ingress_beats_per_cycle_8byte,0.972
seaspray_lfe,bench_bank_ingress_beats_per_cycle_8byte_bank2,0.969
seaspray_lfe,bench_bank_ingress_beats_per_cycle_8byte_one_context,0.988
seaspray_lfe,bench_bank_ingress_beats_per_cycle_8byte_one_context_bank1,1.004
seaspray_lfe,bench_bank_ingress_beats_per_cycle_8byte_one_context_swapped,0.949
seaspray_lfe,bench_bank_ingress_beats_per_cycle_8byte_pairs_reversed,0.492
seaspray_lfe,bench_capture_delay_max_ns_24byte,6
seaspray_lfe,bench_capture_delay_max_ns_8byte,13
seaspray_lfe,bench_capture_delay_max_ns_8byte_bank2,12
seaspray_lfe,bench_capture_delay_max_ns_8byte_one_context,6
seaspray_lfe,bench_capture_delay_max_ns_8byte_one_context_bank1,6
seaspray_lfe,bench_capture_delay_max_ns_8byte_one_context_swapped,13
seaspray_lfe,bench_capture_delay_max_ns_8byte_pairs_reversed,94
seaspray_lfe,bench_cycles,14441
seaspray_lfe,bench_ingress_gbps,128
seaspray_lfe,bench_out_beats_per_cycle,0.64
seaspray_lfe,bench_read_latency_bank0,6
seaspray_lfe,bench_read_latency_bank1,6
seaspray_lfe,bench_read_latency_bank2,6
seaspray_lfe,bench_read_latency_bank3,6
seaspray_lfe,cell_area_um2,9784.87
seaspray_lfe,core_area_um2,159288
seaspray_lfe,die_area_um2,159507
seaspray_lfe,excepted_endpoints,796
seaspray_lfe,exceptions,16
seaspray_lfe,hold_slack_ns,0.009869
seaspray_lfe,max_delays_ns,10.7407
seaspray_lfe,period_ns,0.7407
seaspray_lfe,power_mw,253.715
seaspray_lfe,setup_slack_ns,0.013238
seaspray_lfe,synth_cells,46220
seaspray_lfe,timed_endpoints,60533
seaspray_lfe,wire_length_um,682554
