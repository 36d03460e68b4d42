.. Written by scripts/skew_schedule.py from scripts/skew_schedule.csv with the top's bank offsets from global route and the clock tree checks. Edit those, not this file.

Downhaul-RSW revision C1 skew schedule
======================================

The SRAM clock pins below are clocked early on purpose, each for the reason given
in its row. Every other register of a clock is balanced to the mean arrival of
that clock's registers at its level. Arrivals are late rising arrivals at the
slow corner (1.08 V, 125 C) with propagated clocks and extracted parasitics. At
the top, the slices are read from their own netlists and parasitics, so that the
arrivals run from the top's clock ports to the slices' registers.

Reference arrivals
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Held in
     - Registers
     - Earliest (ns)
     - Latest (ns)
     - Mean (ns)
   * - rsw_slice
     - ``clk_core``
     - all
     - 4217
     - 1.518
     - 1.652
     - 1.593
   * - downhaul_rsw
     - ``clk_core``
     - all
     - 18738
     - 2.546
     - 2.851
     - 2.741
   * - downhaul_rsw
     - ``clk_core``
     - top
     - 1870
     - 2.546
     - 2.823
     - 2.702
   * - downhaul_rsw
     - ``clk_core``
     - u_slice0
     - 4217
     - 2.654
     - 2.788
     - 2.729
   * - downhaul_rsw
     - ``clk_core``
     - u_slice1
     - 4217
     - 2.693
     - 2.827
     - 2.768
   * - downhaul_rsw
     - ``clk_core``
     - u_slice2
     - 4217
     - 2.717
     - 2.851
     - 2.792
   * - downhaul_rsw
     - ``clk_core``
     - u_slice3
     - 4217
     - 2.617
     - 2.750
     - 2.691
   * - downhaul_rsw
     - ``clk_adc``
     - all
     - 259
     - 1.456
     - 1.512
     - 1.479
   * - downhaul_rsw
     - ``clk_ring``
     - all
     - 130
     - 0.936
     - 1.011
     - 0.984

Offsets
-------

A pin's planned latency is the mean arrival of the registers of its clock in the
same level or slice copy, plus the planned offset. The table gives the average
over the group. The difference is that of the pin furthest from its planned
latency, which must stay
within 150 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Pins
     - Count
     - Planned offset (ns)
     - Planned latency (ns)
     - Routed latency (ns)
     - Difference (ns)
     - Within
     - Reason
   * - rsw_slice
     - ``clk_core``
     - ``u_coef.g_bank*.u_bank.u_sram/A_CLK``
     - 2
     - -0.30
     - 1.293
     - 1.247 (1.173 to 1.320)
     - -0.120
     - yes
     - coefficient read into S2
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_e6_0.u_sram/B_CLK``
     - 1
     - -0.39
     - 2.312
     - 2.319 (2.319 to 2.319)
     - +0.007
     - yes
     - bank read to the capture register (limited by its channel from a balance of -0.729)
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_e6_1.u_sram/B_CLK``
     - 1
     - -0.39
     - 2.312
     - 2.319 (2.319 to 2.319)
     - +0.007
     - yes
     - bank read to the capture register (limited by its channel from a balance of -0.793)
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_l1_0.u_sram/B_CLK``
     - 1
     - -0.447
     - 2.255
     - 2.246 (2.246 to 2.246)
     - -0.009
     - yes
     - bank read to the capture register (limited by its channel from a balance of -0.688)
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_l1_1.u_sram/B_CLK``
     - 1
     - -0.447
     - 2.255
     - 2.246 (2.246 to 2.246)
     - -0.009
     - yes
     - bank read to the capture register (limited by its channel from a balance of -0.828)
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_l2_0.u_sram/B_CLK``
     - 1
     - -0.468
     - 2.234
     - 2.238 (2.238 to 2.238)
     - +0.003
     - yes
     - bank read to the capture register (limited by its channel from a balance of -0.800)
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_l2_1.u_sram/B_CLK``
     - 1
     - -0.468
     - 2.234
     - 2.238 (2.238 to 2.238)
     - +0.003
     - yes
     - bank read to the capture register (limited by its channel from a balance of -0.712)
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_l5_0.u_sram/B_CLK``
     - 1
     - -0.459
     - 2.243
     - 2.217 (2.217 to 2.217)
     - -0.027
     - yes
     - bank read to the capture register (limited by its channel from a balance of -0.781)
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_l5_1.u_sram/B_CLK``
     - 1
     - -0.459
     - 2.243
     - 2.217 (2.217 to 2.217)
     - -0.027
     - yes
     - bank read to the capture register (limited by its channel from a balance of -0.747)
   * - downhaul_rsw
     - ``clk_adc``
     - ``u_bank_*.u_sram/A_CLK``
     - 8
     - -0.50
     - 0.979
     - 1.018 (1.013 to 1.020)
     - +0.041
     - yes
     - hold on the port A inputs
   * - downhaul_rsw
     - ``clk_core``
     - ``u_slice*/u_coef.g_bank*.u_bank.u_sram/A_CLK``
     - 8
     - -0.30
     - 2.445
     - 2.398 (2.271 to 2.518)
     - -0.120
     - yes
     - coefficient read into S2

Measured layouts
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlists or database
     - Parasitics
   * - rsw_slice
     - ``build/rsw_slice_revc/7_finish.v``
     - ``build/rsw_slice_revc/7_finish.spef``
   * - downhaul_rsw
     - ``build/downhaul_rsw_revc1/7_finish.v build/rsw_slice_revc/7_finish.v``
     - ``build/downhaul_rsw_revc1/7_finish.spef build/rsw_slice_revc/7_finish.spef``
