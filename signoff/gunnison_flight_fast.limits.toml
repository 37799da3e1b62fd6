# written by scripts/make_grade.py from signoff/gunnison_fast.limits.toml; edit that file and run make grade-files
# Flight revision: 0.06 ns of hold uncertainty on every clock and 1.0 ns of transition.
# Faster speed grade: 133.3 MHz core clock (7.50 ns), same function, outline, pins and port budgets as the
# base revision at 115 MHz. 525 cycles a pixel at 7.50 ns give 253,968 pixels per second, enough for a
# 1,000-pixel line at 250 lines per second.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 1.0

# core clock, faster grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.50
uncertainty_ns = [0.06, 0.26]

# scan shift stays at 25 MHz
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

# pixel input, west edge: the front end's delay does not scale with the grade
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# label output, east edge: the compressor still sits across the die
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

# pixel rate of the grade: 250 lines of 1,000 pixels a second
[[goal]]
figure = "pixel_rate_per_s"
value = "1000.0 / (period_ns * bench_pixel_interval_cycles) * 1000000.0"
min = 250000

# the released outline: 3:2, die 1978.83 x 1319.22 um
[[goal]]
figure = "die_area_um2"
min = 2610000
max = 2611000
