name,figure,value
tracking_engine,bench_correction_latency,12
tracking_engine,bench_ms_cycles,512
tracking_engine,bench_sample_latency,5
tracking_engine,cell_area_um2,1179.57
tracking_engine,core_area_um2,100336
tracking_engine,die_area_um2,102045
tracking_engine,excepted_endpoints,142
tracking_engine,exceptions,11
tracking_engine,hold_slack_ns,0.01002
tracking_engine,max_delays_ns,13.75
tracking_engine,multicycles,3
tracking_engine,period_ns,1.25
tracking_engine,power_mw,115.679
tracking_engine,setup_slack_ns,0.046188
tracking_engine,synth_cells,6066
tracking_engine,timed_endpoints,7530
tracking_engine,wire_length_um,87173.2
tracking_partition,bench_correction_latency,12
tracking_partition,bench_ms_cycles,512
tracking_partition,bench_sample_latency,5
tracking_partition,cell_area_um2,9833.8
tracking_partition,core_area_um2,21843.4
tracking_partition,die_area_um2,22487.5
tracking_partition,excepted_endpoints,0
tracking_partition,exceptions,2
tracking_partition,hold_slack_ns,0.009055
tracking_partition,period_ns,1.25
tracking_partition,power_mw,28.2554
tracking_partition,setup_slack_ns,0.016036
tracking_partition,synth_cells,50673
tracking_partition,timed_endpoints,39824
tracking_partition,wire_length_um,371926
