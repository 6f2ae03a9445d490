name,figure,value
reassembly_bank,bench_bank_ingress_beats_per_cycle_24byte_report,0.889
reassembly_bank,bench_bank_ingress_beats_per_cycle_8byte_bank2_spread,0.987
reassembly_bank,bench_bank_ingress_beats_per_cycle_8byte_one_context,0.988
reassembly_bank,bench_bank_ingress_beats_per_cycle_8byte_one_context_bank1,0.988
reassembly_bank,bench_bank_ingress_beats_per_cycle_8byte_one_context_swapped,0.997
reassembly_bank,bench_bank_ingress_beats_per_cycle_8byte_pairs_reversed_report,0.554
reassembly_bank,bench_bank_ingress_beats_per_cycle_8byte_report,0.988
reassembly_bank,bench_bank_ingress_beats_per_cycle_8byte_skewed,0.987
reassembly_bank,bench_bank_ingress_offered_beats_per_cycle_24byte_report,0.889
reassembly_bank,bench_bank_ingress_offered_beats_per_cycle_8byte_bank2_spread,0.988
reassembly_bank,bench_bank_ingress_offered_beats_per_cycle_8byte_pairs_reversed_report,0.988
reassembly_bank,bench_bank_ingress_offered_beats_per_cycle_8byte_report,0.988
reassembly_bank,bench_bank_ingress_offered_beats_per_cycle_8byte_skewed,0.988
reassembly_bank,bench_capture_delay_max_ns_24byte_report,7
reassembly_bank,bench_capture_delay_max_ns_8byte_bank2_spread,6
reassembly_bank,bench_capture_delay_max_ns_8byte_one_context,6
reassembly_bank,bench_capture_delay_max_ns_8byte_one_context_bank1,6
reassembly_bank,bench_capture_delay_max_ns_8byte_one_context_swapped,11
reassembly_bank,bench_capture_delay_max_ns_8byte_pairs_reversed_report,75
reassembly_bank,bench_capture_delay_max_ns_8byte_report,7
reassembly_bank,bench_capture_delay_max_ns_8byte_skewed,7
reassembly_bank,bench_cycles,14441
reassembly_bank,bench_fragments_lost_24byte_report,0
reassembly_bank,bench_fragments_lost_8byte_bank2_spread,0
reassembly_bank,bench_fragments_lost_8byte_pairs_reversed_report,0
reassembly_bank,bench_fragments_lost_8byte_report,0
reassembly_bank,bench_fragments_lost_8byte_skewed,0
reassembly_bank,bench_ingress_gbps,128
reassembly_bank,bench_lane_overflows_24byte_report,0
reassembly_bank,bench_lane_overflows_8byte_bank2_spread,0
reassembly_bank,bench_lane_overflows_8byte_pairs_reversed_report,0
reassembly_bank,bench_lane_overflows_8byte_report,0
reassembly_bank,bench_lane_overflows_8byte_skewed,0
reassembly_bank,bench_out_beats_per_cycle,0.64
reassembly_bank,bench_read_latency_bank0,6
reassembly_bank,bench_read_latency_bank1,6
reassembly_bank,bench_read_latency_bank2,6
reassembly_bank,bench_read_latency_bank3,6
reassembly_bank,cell_area_um2,14339.3
reassembly_bank,core_area_um2,31366.4
reassembly_bank,die_area_um2,32178
reassembly_bank,excepted_endpoints,0
reassembly_bank,exceptions,4
reassembly_bank,hold_slack_ns,0.009054
reassembly_bank,period_ns,0.7407
reassembly_bank,power_mw,54.2117
reassembly_bank,setup_slack_ns,0.010373
reassembly_bank,synth_cells,58972
reassembly_bank,timed_endpoints,101418
reassembly_bank,wire_length_um,675048
seaspray_lfe,bench_bank_ingress_beats_per_cycle_24byte_report,0.889
seaspray_lfe,bench_bank_ingress_beats_per_cycle_8byte_bank2_spread,0.987
seaspray_lfe,bench_bank_ingress_beats_per_cycle_8byte_one_context,0.988
seaspray_lfe,bench_bank_ingress_beats_per_cycle_8byte_one_context_bank1,0.988
seaspray_lfe,bench_bank_ingress_beats_per_cycle_8byte_one_context_swapped,0.997
seaspray_lfe,bench_bank_ingress_beats_per_cycle_8byte_pairs_reversed_report,0.554
seaspray_lfe,bench_bank_ingress_beats_per_cycle_8byte_report,0.988
seaspray_lfe,bench_bank_ingress_beats_per_cycle_8byte_skewed,0.987
seaspray_lfe,bench_bank_ingress_offered_beats_per_cycle_24byte_report,0.889
seaspray_lfe,bench_bank_ingress_offered_beats_per_cycle_8byte_bank2_spread,0.988
seaspray_lfe,bench_bank_ingress_offered_beats_per_cycle_8byte_pairs_reversed_report,0.988
seaspray_lfe,bench_bank_ingress_offered_beats_per_cycle_8byte_report,0.988
seaspray_lfe,bench_bank_ingress_offered_beats_per_cycle_8byte_skewed,0.988
seaspray_lfe,bench_capture_delay_max_ns_24byte_report,7
seaspray_lfe,bench_capture_delay_max_ns_8byte_bank2_spread,6
seaspray_lfe,bench_capture_delay_max_ns_8byte_one_context,6
seaspray_lfe,bench_capture_delay_max_ns_8byte_one_context_bank1,6
seaspray_lfe,bench_capture_delay_max_ns_8byte_one_context_swapped,11
seaspray_lfe,bench_capture_delay_max_ns_8byte_pairs_reversed_report,75
seaspray_lfe,bench_capture_delay_max_ns_8byte_report,7
seaspray_lfe,bench_capture_delay_max_ns_8byte_skewed,7
seaspray_lfe,bench_cycles,14441
seaspray_lfe,bench_fragments_lost_24byte_report,0
seaspray_lfe,bench_fragments_lost_8byte_bank2_spread,0
seaspray_lfe,bench_fragments_lost_8byte_pairs_reversed_report,0
seaspray_lfe,bench_fragments_lost_8byte_report,0
seaspray_lfe,bench_fragments_lost_8byte_skewed,0
seaspray_lfe,bench_ingress_gbps,128
seaspray_lfe,bench_lane_overflows_24byte_report,0
seaspray_lfe,bench_lane_overflows_8byte_bank2_spread,0
seaspray_lfe,bench_lane_overflows_8byte_pairs_reversed_report,0
seaspray_lfe,bench_lane_overflows_8byte_report,0
seaspray_lfe,bench_lane_overflows_8byte_skewed,0
seaspray_lfe,bench_out_beats_per_cycle,0.64
seaspray_lfe,bench_read_latency_bank0,6
seaspray_lfe,bench_read_latency_bank1,6
seaspray_lfe,bench_read_latency_bank2,6
seaspray_lfe,bench_read_latency_bank3,6
seaspray_lfe,cell_area_um2,10057.4
seaspray_lfe,core_area_um2,159288
seaspray_lfe,die_area_um2,159507
seaspray_lfe,excepted_endpoints,796
seaspray_lfe,exceptions,16
seaspray_lfe,hold_slack_ns,0.009368
seaspray_lfe,max_delays_ns,10.7407
seaspray_lfe,period_ns,0.7407
seaspray_lfe,power_mw,252.233
seaspray_lfe,setup_slack_ns,0.022781
seaspray_lfe,synth_cells,46123
seaspray_lfe,timed_endpoints,60533
seaspray_lfe,wire_length_um,707227
