name,figure,value
tracking_partition,bench_correction_latency,12
tracking_partition,bench_ms_cycles,512
tracking_partition,bench_sample_latency,5
tracking_partition,cell_area_um2,11277.6
tracking_partition,core_area_um2,23071.6
tracking_partition,die_area_um2,23733.4
tracking_partition,excepted_endpoints,0
tracking_partition,exceptions,2
tracking_partition,hold_slack_ns,0.009507
tracking_partition,period_ns,1.25
tracking_partition,power_mw,28.6114
tracking_partition,setup_slack_ns,0.010196
tracking_partition,synth_cells,63848
tracking_partition,timed_endpoints,39820
tracking_partition,wire_length_um,398262
