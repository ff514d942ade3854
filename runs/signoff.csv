name,figure,value
gorgonea_sgl,bench_cpl_to_pl_max_cycles,6
gorgonea_sgl,bench_cpl_use_pct,99.47
gorgonea_sgl,bench_cycles,9245
gorgonea_sgl,bench_payload_gbps,755.27
gorgonea_sgl,bench_payload_gbps_latency400,625.36
gorgonea_sgl,cell_area_um2,15257.1
gorgonea_sgl,core_area_um2,31851
gorgonea_sgl,die_area_um2,32245.7
gorgonea_sgl,excepted_endpoints,320
gorgonea_sgl,exceptions,12
gorgonea_sgl,hold_slack_ns,0.002565
gorgonea_sgl,max_delays_ns,0.6779
gorgonea_sgl,period_ns,0.6779
gorgonea_sgl,power_mw,298.65
gorgonea_sgl,setup_slack_ns,0.0157
gorgonea_sgl,synth_cells,67159
gorgonea_sgl,timed_endpoints,96406
gorgonea_sgl,wire_length_um,879021
