source constraints/downhaul_rsw.func.sdc

# A setup uncertainty above the period leaves every clk_core path negative.
set_clock_uncertainty -setup 9.0 [get_clocks clk_core]
