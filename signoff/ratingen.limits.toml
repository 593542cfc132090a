# Ratingen-IBOC chip: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 instances; ceiling at twice that
cells = 64000

# 2% per rail at 1.25 times the peak workload's power is 1.6% at that workload's own power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_delay_ns = 8.398

# scan shift at 25 MHz, on the core_clk pad
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.398
uncertainty_ns = [0.05, 0.252]

[[timing.clock]]
name = "tnr_clk"
modes = ["func"]
period_ns = 26.874
uncertainty_ns = [0.05, 0.806]

# forwarded output clock, core_clk divided by 8
[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 67.184
uncertainty_ns = [0.05, 2.016]

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# tuner link: 17.5 ns outside delay in both directions
[[timing.port]]
name = "tnr_data*"
modes = ["func"]
input_ns = [0.0, 17.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tnr_frame"
modes = ["func"]
input_ns = [0.0, 17.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tnr_agc"
modes = ["func"]
output_ns = [0.0, 17.5]
load_ff = 10000

# host output: 30 ns outside delay against the forwarded clock, 10 pF
[[timing.port]]
name = "host_data*"
modes = ["func"]
output_ns = [0.0, 30.0]
load_ff = 10000

[[timing.port]]
name = "host_frame"
modes = ["func"]
output_ns = [0.0, 30.0]
load_ff = 10000

[[timing.port]]
name = "host_clk"
modes = ["func"]
load_ff = 10000

# front-end throughput: one station-sample every 20 core cycles, none dropped
[[goal]]
figure = "bench_station_sample_cycles"
max = 20.0

[[goal]]
figure = "bench_dropped_frames"
max = 0

# outline at RTL freeze: core for 53% utilization, die 3,023 um square
[[goal]]
figure = "die_area_um2"
max = 9139000
