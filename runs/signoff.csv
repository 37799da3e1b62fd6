name,figure,value
gunnison,bench_label_latency_cycles,531
gunnison,bench_pixel_interval_cycles,525
gunnison,bench_stream_end_ns,2.09861e+06
gunnison,bench_stream_start_ns,1.80612e+06
gunnison,cell_area_um2,754776
gunnison,core_area_um2,2.53914e+06
gunnison,die_area_um2,2.61051e+06
gunnison,excepted_endpoints,9614
gunnison,exceptions,14
gunnison,hold_slack_ns,0.010165
gunnison,max_delays_ns,28.7
gunnison,period_ns,8.7
gunnison,power_mw,43.7785
gunnison,setup_slack_ns,-0.241421
gunnison,synth_cells,40356
gunnison,timed_endpoints,28851
gunnison,wire_length_um,2.48089e+06
