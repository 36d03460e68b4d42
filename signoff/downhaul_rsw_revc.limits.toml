# Revision C of the top: the 133.33 MHz grade of revision B1's function on the
# revision C slice, a drop-in for release 2.1 with its outline and pins. The pool
# links keep 5.53 ns, since the route across the die to the pools does not
# shrink with the clock.
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 24.4379
uncertainty_ns = [0.05, 0.7331]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Capture: scan_mode high and scan_en low, every flop on scan_clk.
[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "pool*_ready"
modes = ["func"]
input_ns = [0.0, 5.53]

[[timing.port]]
name = "pool*"
modes = ["func"]
output_ns = [0.0, 5.53]

[[timing.port]]
name = "reg_ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_slice_samples_per_kcycle"
min = 1000

# Release 2.1's outline: the ring-bank column, the middle column and four stacked
# slices with 40 um channels, 2,218.08 x 3,447.36 um.
[[goal]]
figure = "die_area_um2"
max = 7650000
