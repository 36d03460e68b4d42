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
     - 1.562
     - 1.760
     - 1.680
   * - downhaul_rsw
     - ``clk_core``
     - all
     - 18630
     - 2.889
     - 3.189
     - 3.054
   * - downhaul_rsw
     - ``clk_core``
     - top
     - 1870
     - 2.921
     - 3.103
     - 2.991
   * - downhaul_rsw
     - ``clk_core``
     - u_slice0
     - 4190
     - 2.889
     - 3.086
     - 3.007
   * - downhaul_rsw
     - ``clk_core``
     - u_slice1
     - 4190
     - 2.934
     - 3.131
     - 3.052
   * - downhaul_rsw
     - ``clk_core``
     - u_slice2
     - 4190
     - 2.992
     - 3.189
     - 3.109
   * - downhaul_rsw
     - ``clk_core``
     - u_slice3
     - 4190
     - 2.957
     - 3.154
     - 3.075
   * - downhaul_rsw
     - ``clk_adc``
     - all
     - 259
     - 1.982
     - 2.114
     - 2.064
   * - downhaul_rsw
     - ``clk_ring``
     - all
     - 129
     - 0.932
     - 0.966
     - 0.941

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
     - 1.380
     - 1.385 (1.380 to 1.391)
     - +0.011
     - yes
     - coefficient read into S2
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_*.u_sram/B_CLK``
     - 8
     - -0.40
     - 2.591
     - 2.626 (2.604 to 2.686)
     - +0.095
     - yes
     - bank read to the capture register
   * - downhaul_rsw
     - ``clk_adc``
     - ``u_bank_*.u_sram/A_CLK``
     - 8
     - -0.50
     - 1.564
     - 1.581 (1.525 to 1.642)
     - +0.078
     - yes
     - hold on the port A inputs
   * - downhaul_rsw
     - ``clk_core``
     - ``u_slice*/u_coef.g_bank*.u_bank.u_sram/A_CLK``
     - 8
     - -0.30
     - 2.761
     - 2.766 (2.706 to 2.820)
     - +0.011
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
     - ``build/downhaul_rsw/7_finish.v build/rsw_slice/7_finish.v``
     - ``build/downhaul_rsw/7_finish.spef build/rsw_slice/7_finish.spef``
