# Revision B1 of the slice: a metal-only change of revision B, with the same
# outline, pins and limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.2553]

# Capture: scan_mode high and scan_en low, every flop on scan_clk.
[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "bench_slice_samples_per_kcycle"
min = 1000

# Outline at RTL freeze: 53% utilization of the synthesized cells and the two
# coefficient SRAMs in a 1.5:1 core of 1,202.88 x 805.14 um, plus the die margin.
[[goal]]
figure = "die_area_um2"
max = 1000000
