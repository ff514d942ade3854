name,figure,value
gorgonea_sgl,bench_cpl_to_pl_max_cycles,6
gorgonea_sgl,bench_cpl_use_pct,99.88
gorgonea_sgl,bench_cycles,27136
gorgonea_sgl,bench_eligible_to_pl_max_cycles,7
gorgonea_sgl,bench_grant_handover_bubbles,0
gorgonea_sgl,bench_grant_idle_cycles,0
gorgonea_sgl,bench_grant_parked_gap_cycles,6
gorgonea_sgl,bench_grant_wait_max_cycles,128
gorgonea_sgl,bench_grant_wait_packets_past_bound,0
gorgonea_sgl,bench_grant_workload_handover_bubbles,0
gorgonea_sgl,bench_payload_gbps,755.27
gorgonea_sgl,bench_payload_gbps_latency400,596.38
gorgonea_sgl,bench_xlate_fault_next_cycles,558
gorgonea_sgl,bench_xlate_fault_rest_misses,1
gorgonea_sgl,cell_area_um2,15198.2
gorgonea_sgl,core_area_um2,31851
gorgonea_sgl,die_area_um2,32245.7
gorgonea_sgl,excepted_endpoints,320
gorgonea_sgl,exceptions,12
gorgonea_sgl,hold_slack_ns,0.006362
gorgonea_sgl,max_delays_ns,0.6779
gorgonea_sgl,period_ns,0.6779
gorgonea_sgl,power_mw,102.933
gorgonea_sgl,setup_slack_ns,0.010637
gorgonea_sgl,synth_cells,66422
gorgonea_sgl,timed_endpoints,93824
gorgonea_sgl,wire_length_um,881569
gorgonea_sgl_b,bench_cpl_to_pl_max_cycles,6
gorgonea_sgl_b,bench_cpl_use_pct,99.88
gorgonea_sgl_b,bench_cycles,27136
gorgonea_sgl_b,bench_eligible_to_pl_max_cycles,7
gorgonea_sgl_b,bench_grant_handover_bubbles,0
gorgonea_sgl_b,bench_grant_idle_cycles,0
gorgonea_sgl_b,bench_grant_parked_gap_cycles,6
gorgonea_sgl_b,bench_grant_wait_max_cycles,128
gorgonea_sgl_b,bench_grant_wait_packets_past_bound,0
gorgonea_sgl_b,bench_grant_workload_handover_bubbles,0
gorgonea_sgl_b,bench_payload_gbps,755.27
gorgonea_sgl_b,bench_payload_gbps_latency400,596.38
gorgonea_sgl_b,bench_xlate_fault_next_cycles,558
gorgonea_sgl_b,bench_xlate_fault_rest_misses,1
gorgonea_sgl_b,cell_area_um2,15045.9
gorgonea_sgl_b,core_area_um2,29605.5
gorgonea_sgl_b,die_area_um2,29989.1
gorgonea_sgl_b,excepted_endpoints,320
gorgonea_sgl_b,exceptions,12
gorgonea_sgl_b,hold_slack_ns,0.005621
gorgonea_sgl_b,max_delays_ns,0.6779
gorgonea_sgl_b,period_ns,0.6779
gorgonea_sgl_b,power_mw,103.51
gorgonea_sgl_b,setup_slack_ns,0.012309
gorgonea_sgl_b,synth_cells,66422
gorgonea_sgl_b,timed_endpoints,93824
gorgonea_sgl_b,wire_length_um,851700
gorgonea_sgl_b_eco1,bench_cpl_to_pl_max_cycles,6
gorgonea_sgl_b_eco1,bench_cpl_use_pct,99.46
gorgonea_sgl_b_eco1,bench_cycles,9245
gorgonea_sgl_b_eco1,bench_eligible_to_pl_max_cycles,7
gorgonea_sgl_b_eco1,bench_grant_idle_cycles,0
gorgonea_sgl_b_eco1,bench_grant_parked_gap_cycles,6
gorgonea_sgl_b_eco1,bench_payload_gbps,755.27
gorgonea_sgl_b_eco1,bench_payload_gbps_latency400,625.36
gorgonea_sgl_b_eco1,cell_area_um2,14905.5
gorgonea_sgl_b_eco1,core_area_um2,29605.5
gorgonea_sgl_b_eco1,die_area_um2,29989.1
gorgonea_sgl_b_eco1,excepted_endpoints,322
gorgonea_sgl_b_eco1,exceptions,12
gorgonea_sgl_b_eco1,hold_slack_ns,0.005636
gorgonea_sgl_b_eco1,max_delays_ns,0.6779
gorgonea_sgl_b_eco1,period_ns,0.6779
gorgonea_sgl_b_eco1,power_mw,298.799
gorgonea_sgl_b_eco1,setup_slack_ns,0.001915
gorgonea_sgl_b_eco1,synth_cells,66997
gorgonea_sgl_b_eco1,timed_endpoints,96423
gorgonea_sgl_b_eco1,wire_length_um,860602
gorgonea_sgl_deep,bench_cpl_use_pct,99.64
gorgonea_sgl_deep,bench_cycles,29835
gorgonea_sgl_deep,bench_eligible_to_pl_max_cycles,7
gorgonea_sgl_deep,bench_grant_handover_bubbles,0
gorgonea_sgl_deep,bench_grant_idle_cycles,0
gorgonea_sgl_deep,bench_grant_parked_gap_cycles,0
gorgonea_sgl_deep,bench_grant_wait_max_cycles,128
gorgonea_sgl_deep,bench_grant_wait_packets_past_bound,0
gorgonea_sgl_deep,bench_grant_workload_handover_bubbles,0
gorgonea_sgl_deep,bench_miss_stall_cycles,2
gorgonea_sgl_deep,bench_payload_gbps,755.27
gorgonea_sgl_deep,bench_payload_gbps_1us,755.27
gorgonea_sgl_deep,bench_payload_gbps_1us_one_qp,755.27
gorgonea_sgl_deep,bench_payload_gbps_1us_short,755.27
gorgonea_sgl_deep,bench_reset_malformed_status_cycles,26
gorgonea_sgl_deep,bench_reset_quiet_cycles,2053
gorgonea_sgl_deep,bench_xlate_fault_next_cycles,559
gorgonea_sgl_deep,bench_xlate_fault_rest_misses,1
gorgonea_sgl_deep,cell_area_um2,13965.3
gorgonea_sgl_deep,core_area_um2,30331.2
gorgonea_sgl_deep,die_area_um2,30716.4
gorgonea_sgl_deep,excepted_endpoints,368
gorgonea_sgl_deep,exceptions,12
gorgonea_sgl_deep,hold_slack_ns,0.005708
gorgonea_sgl_deep,max_delays_ns,0.6779
gorgonea_sgl_deep,period_ns,0.6779
gorgonea_sgl_deep,power_mw,119.317
gorgonea_sgl_deep,setup_slack_ns,0.017253
gorgonea_sgl_deep,synth_cells,64836
gorgonea_sgl_deep,timed_endpoints,85112
gorgonea_sgl_deep,wire_length_um,849194
gorgonea_sgl_deep_eco1,bench_cpl_use_pct,99.65
gorgonea_sgl_deep_eco1,bench_cycles,11812
gorgonea_sgl_deep_eco1,bench_eligible_to_pl_max_cycles,7
gorgonea_sgl_deep_eco1,bench_grant_idle_cycles,0
gorgonea_sgl_deep_eco1,bench_grant_parked_gap_cycles,0
gorgonea_sgl_deep_eco1,bench_miss_stall_cycles,2
gorgonea_sgl_deep_eco1,bench_payload_gbps,755.27
gorgonea_sgl_deep_eco1,bench_payload_gbps_1us,755.27
gorgonea_sgl_deep_eco1,bench_payload_gbps_1us_one_qp,755.27
gorgonea_sgl_deep_eco1,bench_payload_gbps_1us_short,755.27
gorgonea_sgl_deep_eco1,bench_reset_malformed_status_cycles,26
gorgonea_sgl_deep_eco1,bench_reset_quiet_cycles,2053
gorgonea_sgl_deep_eco1,cell_area_um2,13979.3
gorgonea_sgl_deep_eco1,core_area_um2,30331.2
gorgonea_sgl_deep_eco1,die_area_um2,30716.4
gorgonea_sgl_deep_eco1,excepted_endpoints,368
gorgonea_sgl_deep_eco1,exceptions,12
gorgonea_sgl_deep_eco1,hold_slack_ns,0.005683
gorgonea_sgl_deep_eco1,max_delays_ns,0.6779
gorgonea_sgl_deep_eco1,period_ns,0.6779
gorgonea_sgl_deep_eco1,power_mw,376.914
gorgonea_sgl_deep_eco1,setup_slack_ns,0.012282
gorgonea_sgl_deep_eco1,synth_cells,64424
gorgonea_sgl_deep_eco1,timed_endpoints,88742
gorgonea_sgl_deep_eco1,wire_length_um,855931
gorgonea_sgl_eco1,bench_cpl_to_pl_max_cycles,6
gorgonea_sgl_eco1,bench_cpl_use_pct,99.46
gorgonea_sgl_eco1,bench_cycles,9245
gorgonea_sgl_eco1,bench_eligible_to_pl_max_cycles,7
gorgonea_sgl_eco1,bench_grant_idle_cycles,0
gorgonea_sgl_eco1,bench_grant_parked_gap_cycles,6
gorgonea_sgl_eco1,bench_payload_gbps,755.27
gorgonea_sgl_eco1,bench_payload_gbps_latency400,625.36
gorgonea_sgl_eco1,cell_area_um2,14973.1
gorgonea_sgl_eco1,core_area_um2,31851
gorgonea_sgl_eco1,die_area_um2,32245.7
gorgonea_sgl_eco1,excepted_endpoints,322
gorgonea_sgl_eco1,exceptions,12
gorgonea_sgl_eco1,hold_slack_ns,0.007044
gorgonea_sgl_eco1,max_delays_ns,0.6779
gorgonea_sgl_eco1,period_ns,0.6779
gorgonea_sgl_eco1,power_mw,298.595
gorgonea_sgl_eco1,setup_slack_ns,0.012496
gorgonea_sgl_eco1,synth_cells,66997
gorgonea_sgl_eco1,timed_endpoints,96423
gorgonea_sgl_eco1,wire_length_um,872838
