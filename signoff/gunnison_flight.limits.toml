kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

# tightened for the flight revision, with 0.06 ns hold uncertainty on every clock
[timing]
max_slew_ns = 1.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.06, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.26]

# register-port clock
[[timing.clock]]
name = "rclk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.26]

# pixel input, west edge
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# label output, east edge
[[timing.port]]
name = "lbl_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

# register port, south edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# sustained classification, pixels offered back to back
[[goal]]
figure = "bench_pixel_interval_cycles"
max = 525

# last band to label, nominal rate, no backpressure
[[goal]]
figure = "bench_label_latency_cycles"
max = 538

# outline fixed at RTL freeze: 3:2 at 53% starting utilization, die 1978.83 x 1319.22 um
[[goal]]
figure = "die_area_um2"
min = 2610000
max = 2611000
