.. Written by scripts/skew_schedule.py from scripts/skew_schedule.csv and the clock tree checks. Edit those, not this file.

Downhaul-RSW skew schedule
==========================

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
     - 4190
     - 1.468
     - 1.598
     - 1.525
   * - downhaul_rsw
     - ``clk_core``
     - all
     - 18630
     - 2.408
     - 2.644
     - 2.513
   * - downhaul_rsw
     - ``clk_core``
     - top
     - 1870
     - 2.474
     - 2.637
     - 2.560
   * - downhaul_rsw
     - ``clk_core``
     - u_slice0
     - 4190
     - 2.418
     - 2.549
     - 2.476
   * - downhaul_rsw
     - ``clk_core``
     - u_slice1
     - 4190
     - 2.463
     - 2.593
     - 2.520
   * - downhaul_rsw
     - ``clk_core``
     - u_slice2
     - 4190
     - 2.514
     - 2.644
     - 2.572
   * - downhaul_rsw
     - ``clk_core``
     - u_slice3
     - 4190
     - 2.408
     - 2.538
     - 2.465
   * - downhaul_rsw
     - ``clk_adc``
     - all
     - 259
     - 1.355
     - 1.446
     - 1.399
   * - downhaul_rsw
     - ``clk_ring``
     - all
     - 129
     - 0.985
     - 1.022
     - 1.005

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
     - 1.225
     - 1.190 (1.185 to 1.194)
     - -0.040
     - yes
     - coefficient read into S2
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_*.u_sram/B_CLK``
     - 8
     - -0.40
     - 2.160
     - 2.146 (2.124 to 2.203)
     - +0.044
     - yes
     - bank read to the capture register
   * - downhaul_rsw
     - ``clk_adc``
     - ``u_bank_*.u_sram/A_CLK``
     - 8
     - -0.50
     - 0.899
     - 0.958 (0.954 to 0.969)
     - +0.070
     - yes
     - hold on the port A inputs
   * - downhaul_rsw
     - ``clk_core``
     - ``u_slice*/u_coef.g_bank*.u_bank.u_sram/A_CLK``
     - 8
     - -0.30
     - 2.208
     - 2.173 (2.126 to 2.241)
     - -0.040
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
     - ``build/rsw_slice_revb1/7_finish.v``
     - ``build/rsw_slice_revb1/7_finish.spef``
   * - downhaul_rsw
     - ``build/downhaul_rsw_revb1/7_finish.v build/rsw_slice_revb1/7_finish.v``
     - ``build/downhaul_rsw_revb1/7_finish.spef build/rsw_slice_revb1/7_finish.spef``
