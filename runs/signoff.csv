name,figure,value
ratingen,bench_busy_end_ns,1.92242e+06
ratingen,bench_busy_start_ns,928099
ratingen,bench_dropped_frames,0
ratingen,bench_station_sample_cycles,19.231
ratingen,bench_workload_station_sample_cycles,20
ratingen,cell_area_um2,1.42894e+06
ratingen,core_area_um2,5.44182e+06
ratingen,die_area_um2,9.0842e+06
ratingen,excepted_endpoints,13918
ratingen,exceptions,29
ratingen,hold_slack_ns,0.04887
ratingen,max_delays_ns,8.398
ratingen,period_ns,8.398
ratingen,power_mw,58.5898
ratingen,setup_slack_ns,0.11358
ratingen,synth_cells,41629
ratingen,timed_endpoints,92556
ratingen,wire_length_um,5.67248e+06
