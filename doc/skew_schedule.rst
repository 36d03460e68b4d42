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
     - 1.496
     - 1.653
     - 1.585
   * - downhaul_rsw
     - ``clk_core``
     - all
     - 18630
     - 2.757
     - 3.044
     - 2.933
   * - downhaul_rsw
     - ``clk_core``
     - top
     - 1870
     - 2.757
     - 2.985
     - 2.866
   * - downhaul_rsw
     - ``clk_core``
     - u_slice0
     - 4190
     - 2.886
     - 3.044
     - 2.976
   * - downhaul_rsw
     - ``clk_core``
     - u_slice1
     - 4190
     - 2.838
     - 2.996
     - 2.928
   * - downhaul_rsw
     - ``clk_core``
     - u_slice2
     - 4190
     - 2.838
     - 2.996
     - 2.928
   * - downhaul_rsw
     - ``clk_core``
     - u_slice3
     - 4190
     - 2.840
     - 2.997
     - 2.929
   * - downhaul_rsw
     - ``clk_adc``
     - all
     - 259
     - 1.299
     - 1.468
     - 1.389
   * - downhaul_rsw
     - ``clk_ring``
     - all
     - 129
     - 0.854
     - 0.875
     - 0.863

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
     - 1.285
     - 1.312 (1.310 to 1.314)
     - +0.029
     - yes
     - coefficient read into S2
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_*.u_sram/B_CLK``
     - 8
     - -0.40
     - 2.466
     - 2.504 (2.427 to 2.531)
     - +0.065
     - yes
     - bank read to the capture register
   * - downhaul_rsw
     - ``clk_adc``
     - ``u_bank_*.u_sram/A_CLK``
     - 8
     - -0.50
     - 0.889
     - 0.943 (0.941 to 0.944)
     - +0.056
     - yes
     - hold on the port A inputs
   * - downhaul_rsw
     - ``clk_core``
     - ``u_slice*/u_coef.g_bank*.u_bank.u_sram/A_CLK``
     - 8
     - -0.30
     - 2.640
     - 2.667 (2.653 to 2.704)
     - +0.029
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
     - ``build/rsw_slice/7_finish.v``
     - ``build/rsw_slice/7_finish.spef``
   * - downhaul_rsw
     - ``build/downhaul_rsw_eco2/9_eco.v build/rsw_slice/7_finish.v``
     - ``build/downhaul_rsw_eco2/9_eco.spef build/rsw_slice/7_finish.spef``
