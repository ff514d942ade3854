name,figure,value
gorgonea_sgl,bench_cpl_to_pl_max_cycles,6
gorgonea_sgl,bench_cpl_use_pct,99.47
gorgonea_sgl,bench_cycles,9245
gorgonea_sgl,bench_payload_gbps,755.27
gorgonea_sgl,bench_payload_gbps_latency400,625.36
gorgonea_sgl,cell_area_um2,14919.2
gorgonea_sgl,core_area_um2,31851
gorgonea_sgl,die_area_um2,32245.7
gorgonea_sgl,excepted_endpoints,320
gorgonea_sgl,exceptions,12
gorgonea_sgl,hold_slack_ns,0.00599
gorgonea_sgl,max_delays_ns,0.6779
gorgonea_sgl,period_ns,0.6779
gorgonea_sgl,power_mw,298.182
gorgonea_sgl,setup_slack_ns,0.010616
gorgonea_sgl,synth_cells,67159
gorgonea_sgl,timed_endpoints,96406
gorgonea_sgl,wire_length_um,883339
gorgonea_sgl_b,bench_cpl_to_pl_max_cycles,6
gorgonea_sgl_b,bench_cpl_use_pct,99.47
gorgonea_sgl_b,bench_cycles,9245
gorgonea_sgl_b,bench_payload_gbps,755.27
gorgonea_sgl_b,bench_payload_gbps_latency400,625.36
gorgonea_sgl_b,cell_area_um2,15084.3
gorgonea_sgl_b,core_area_um2,29605.5
gorgonea_sgl_b,die_area_um2,29989.1
gorgonea_sgl_b,excepted_endpoints,320
gorgonea_sgl_b,exceptions,12
gorgonea_sgl_b,hold_slack_ns,0.007239
gorgonea_sgl_b,max_delays_ns,0.6779
gorgonea_sgl_b,period_ns,0.6779
gorgonea_sgl_b,power_mw,298.942
gorgonea_sgl_b,setup_slack_ns,0.012583
gorgonea_sgl_b,synth_cells,67159
gorgonea_sgl_b,timed_endpoints,96406
gorgonea_sgl_b,wire_length_um,866041
