name,figure,value
ratingen,bench_busy_end_ns,1.92242e+06
ratingen,bench_busy_start_ns,928099
ratingen,bench_dropped_frames,0
ratingen,bench_station_sample_cycles,19.231
ratingen,bench_workload_station_sample_cycles,20
