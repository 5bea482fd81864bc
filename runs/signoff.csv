name,figure,value
cartagena_rsm,bench_beat_cycles,1
cartagena_rsm,bench_cycles,187672
cartagena_rsm,bench_latency_cycles,20
cartagena_rsm,bench_rx_a_stall_cycles,0
cartagena_rsm,bench_rx_b_stall_cycles,0
cartagena_rsm,bench_segment_cycles,2
cartagena_rsm,cell_area_um2,27779
cartagena_rsm,core_area_um2,63900.1
cartagena_rsm,die_area_um2,66111.6
cartagena_rsm,excepted_endpoints,2238
cartagena_rsm,exceptions,21
cartagena_rsm,hold_slack_ns,0.001472
cartagena_rsm,max_delays_ns,1.024
cartagena_rsm,period_ns,1.024
cartagena_rsm,power_mw,57.6686
cartagena_rsm,setup_slack_ns,-0.022449
cartagena_rsm,synth_cells,173880
cartagena_rsm,timed_endpoints,141824
cartagena_rsm,wire_length_um,1.35374e+06
