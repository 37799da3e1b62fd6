name,figure,value
gunnison,bench_label_latency_cycles,531
gunnison,bench_pixel_interval_cycles,525
gunnison,bench_stream_end_ns,2.09861e+06
gunnison,bench_stream_start_ns,1.80612e+06
gunnison,cell_area_um2,804514
gunnison,core_area_um2,2.53914e+06
gunnison,die_area_um2,2.61051e+06
gunnison,excepted_endpoints,10180
gunnison,exceptions,14
gunnison,hold_slack_ns,0.060519
gunnison,max_delays_ns,28.7
gunnison,period_ns,8.7
gunnison,power_mw,48.3686
gunnison,setup_slack_ns,0.483653
gunnison,synth_cells,41906
gunnison,timed_endpoints,30668
gunnison,wire_length_um,2.60294e+06
gunnison_eco1,bench_label_latency_cycles,531
gunnison_eco1,bench_pixel_interval_cycles,525
gunnison_eco1,bench_stream_end_ns,2.09861e+06
gunnison_eco1,bench_stream_start_ns,1.80612e+06
gunnison_eco1,cell_area_um2,827303
gunnison_eco1,core_area_um2,2.53914e+06
gunnison_eco1,die_area_um2,2.61051e+06
gunnison_eco1,excepted_endpoints,10314
gunnison_eco1,exceptions,14
gunnison_eco1,hold_slack_ns,0.064827
gunnison_eco1,max_delays_ns,28.7
gunnison_eco1,period_ns,8.7
gunnison_eco1,power_mw,48.6399
gunnison_eco1,setup_slack_ns,0.49188
gunnison_eco1,synth_cells,42093
gunnison_eco1,timed_endpoints,30868
gunnison_eco1,wire_length_um,2.68579e+06
gunnison_eco2,bench_label_latency_cycles,531
gunnison_eco2,bench_pixel_interval_cycles,525
gunnison_eco2,bench_stream_end_ns,2.09861e+06
gunnison_eco2,bench_stream_start_ns,1.80612e+06
gunnison_eco2,cell_area_um2,827303
gunnison_eco2,core_area_um2,2.53914e+06
gunnison_eco2,die_area_um2,2.61051e+06
gunnison_eco2,excepted_endpoints,10314
gunnison_eco2,exceptions,14
gunnison_eco2,hold_slack_ns,0.06482
gunnison_eco2,max_delays_ns,28.7
gunnison_eco2,period_ns,8.7
gunnison_eco2,power_mw,48.6395
gunnison_eco2,setup_slack_ns,0.491857
gunnison_eco2,synth_cells,42095
gunnison_eco2,timed_endpoints,30868
gunnison_eco2,wire_length_um,2.68617e+06
gunnison_eco3,bench_label_latency_cycles,531
gunnison_eco3,bench_pixel_interval_cycles,525
gunnison_eco3,bench_stream_end_ns,2.09861e+06
gunnison_eco3,bench_stream_start_ns,1.80612e+06
gunnison_eco3,cell_area_um2,827303
gunnison_eco3,core_area_um2,2.53914e+06
gunnison_eco3,die_area_um2,2.61051e+06
gunnison_eco3,excepted_endpoints,10338
gunnison_eco3,exceptions,14
gunnison_eco3,hold_slack_ns,0.064808
gunnison_eco3,max_delays_ns,28.7
gunnison_eco3,period_ns,8.7
gunnison_eco3,power_mw,48.6398
gunnison_eco3,setup_slack_ns,0.491821
gunnison_eco3,synth_cells,42100
gunnison_eco3,timed_endpoints,30868
gunnison_eco3,wire_length_um,2.68871e+06
gunnison_eco4,bench_label_latency_cycles,531
gunnison_eco4,bench_pixel_interval_cycles,525
gunnison_eco4,bench_stream_end_ns,2.09861e+06
gunnison_eco4,bench_stream_start_ns,1.80612e+06
gunnison_eco4,cell_area_um2,827303
gunnison_eco4,core_area_um2,2.53914e+06
gunnison_eco4,die_area_um2,2.61051e+06
gunnison_eco4,excepted_endpoints,10340
gunnison_eco4,exceptions,14
gunnison_eco4,hold_slack_ns,0.064806
gunnison_eco4,max_delays_ns,28.7
gunnison_eco4,period_ns,8.7
gunnison_eco4,power_mw,48.6398
gunnison_eco4,setup_slack_ns,0.491807
gunnison_eco4,synth_cells,42108
gunnison_eco4,timed_endpoints,30874
gunnison_eco4,wire_length_um,2.69036e+06
gunnison_flight,bench_label_latency_cycles,531
gunnison_flight,bench_pixel_interval_cycles,525
gunnison_flight,bench_stream_end_ns,2.09861e+06
gunnison_flight,bench_stream_start_ns,1.80612e+06
gunnison_flight,cell_area_um2,804997
gunnison_flight,core_area_um2,2.53914e+06
gunnison_flight,die_area_um2,2.61051e+06
gunnison_flight,excepted_endpoints,10180
gunnison_flight,exceptions,14
gunnison_flight,hold_buffer_area_pct,0.0547703
gunnison_flight,hold_slack_ns,0.040847
gunnison_flight,max_delays_ns,28.7
gunnison_flight,moved_cells_pct,0.0178183
gunnison_flight,period_ns,8.7
gunnison_flight,power_mw,48.3773
gunnison_flight,setup_slack_ns,0.399833
gunnison_flight,synth_cells,41906
gunnison_flight,timed_endpoints,30668
gunnison_flight,wire_length_um,2.60444e+06
gunnison_flight_eco1,bench_label_latency_cycles,531
gunnison_flight_eco1,bench_pixel_interval_cycles,525
gunnison_flight_eco1,bench_stream_end_ns,2.09861e+06
gunnison_flight_eco1,bench_stream_start_ns,1.80612e+06
gunnison_flight_eco1,cell_area_um2,827700
gunnison_flight_eco1,core_area_um2,2.53914e+06
gunnison_flight_eco1,die_area_um2,2.61051e+06
gunnison_flight_eco1,excepted_endpoints,10314
gunnison_flight_eco1,exceptions,14
gunnison_flight_eco1,hold_buffer_area_pct,0.0434035
gunnison_flight_eco1,hold_slack_ns,0.044827
gunnison_flight_eco1,max_delays_ns,28.7
gunnison_flight_eco1,moved_cells_pct,0.0114558
gunnison_flight_eco1,period_ns,8.7
gunnison_flight_eco1,power_mw,48.6453
gunnison_flight_eco1,setup_slack_ns,0.398964
gunnison_flight_eco1,synth_cells,42093
gunnison_flight_eco1,timed_endpoints,30868
gunnison_flight_eco1,wire_length_um,2.68702e+06
gunnison_flight_eco2,bench_label_latency_cycles,531
gunnison_flight_eco2,bench_pixel_interval_cycles,525
gunnison_flight_eco2,bench_stream_end_ns,2.09861e+06
gunnison_flight_eco2,bench_stream_start_ns,1.80612e+06
gunnison_flight_eco2,cell_area_um2,827700
gunnison_flight_eco2,core_area_um2,2.53914e+06
gunnison_flight_eco2,die_area_um2,2.61051e+06
gunnison_flight_eco2,excepted_endpoints,10314
gunnison_flight_eco2,exceptions,14
gunnison_flight_eco2,hold_slack_ns,0.044821
gunnison_flight_eco2,max_delays_ns,28.7
gunnison_flight_eco2,period_ns,8.7
gunnison_flight_eco2,power_mw,48.6449
gunnison_flight_eco2,setup_slack_ns,0.398964
gunnison_flight_eco2,synth_cells,42095
gunnison_flight_eco2,timed_endpoints,30868
gunnison_flight_eco2,wire_length_um,2.68739e+06
gunnison_flight_eco3,bench_label_latency_cycles,531
gunnison_flight_eco3,bench_pixel_interval_cycles,525
gunnison_flight_eco3,bench_stream_end_ns,2.09861e+06
gunnison_flight_eco3,bench_stream_start_ns,1.80612e+06
gunnison_flight_eco3,cell_area_um2,827700
gunnison_flight_eco3,core_area_um2,2.53914e+06
gunnison_flight_eco3,die_area_um2,2.61051e+06
gunnison_flight_eco3,excepted_endpoints,10338
gunnison_flight_eco3,exceptions,14
gunnison_flight_eco3,hold_slack_ns,0.044808
gunnison_flight_eco3,max_delays_ns,28.7
gunnison_flight_eco3,period_ns,8.7
gunnison_flight_eco3,power_mw,48.6452
gunnison_flight_eco3,setup_slack_ns,0.398964
gunnison_flight_eco3,synth_cells,42100
gunnison_flight_eco3,timed_endpoints,30868
gunnison_flight_eco3,wire_length_um,2.68994e+06
gunnison_flight_eco4,bench_label_latency_cycles,531
gunnison_flight_eco4,bench_pixel_interval_cycles,525
gunnison_flight_eco4,bench_stream_end_ns,2.09861e+06
gunnison_flight_eco4,bench_stream_start_ns,1.80612e+06
gunnison_flight_eco4,cell_area_um2,827700
gunnison_flight_eco4,core_area_um2,2.53914e+06
gunnison_flight_eco4,die_area_um2,2.61051e+06
gunnison_flight_eco4,excepted_endpoints,10340
gunnison_flight_eco4,exceptions,14
gunnison_flight_eco4,hold_slack_ns,0.044806
gunnison_flight_eco4,max_delays_ns,28.7
gunnison_flight_eco4,period_ns,8.7
gunnison_flight_eco4,power_mw,48.6452
gunnison_flight_eco4,setup_slack_ns,0.398964
gunnison_flight_eco4,synth_cells,42108
gunnison_flight_eco4,timed_endpoints,30874
gunnison_flight_eco4,wire_length_um,2.69159e+06
