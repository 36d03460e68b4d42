# Revision C of the slice: the 133.33 MHz grade of revision B1's function, laid
# out again in revision B1's outline.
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
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# Capture: scan_mode high and scan_en low, every flop on scan_clk.
[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "bench_slice_samples_per_kcycle"
min = 1000

# Revision B1's outline: 53% utilization of the synthesized cells and the two
# coefficient SRAMs in a 1.5:1 core of 1,202.88 x 805.14 um, plus the die margin.
[[goal]]
figure = "die_area_um2"
max = 1000000
