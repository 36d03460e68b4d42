.. Written by scripts/skew_schedule.py from scripts/skew_schedule.csv with the top's bank offsets from global route and the clock tree checks. Edit those, not this file.

Downhaul-RSW revision C skew schedule
=====================================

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
     - 2.679
     - 2.934
     - 2.823
   * - downhaul_rsw
     - ``clk_core``
     - top
     - 1870
     - 2.679
     - 2.903
     - 2.812
   * - downhaul_rsw
     - ``clk_core``
     - u_slice0
     - 4217
     - 2.767
     - 2.901
     - 2.842
   * - downhaul_rsw
     - ``clk_core``
     - u_slice1
     - 4217
     - 2.701
     - 2.835
     - 2.776
   * - downhaul_rsw
     - ``clk_core``
     - u_slice2
     - 4217
     - 2.801
     - 2.934
     - 2.875
   * - downhaul_rsw
     - ``clk_core``
     - u_slice3
     - 4217
     - 2.728
     - 2.862
     - 2.803
   * - downhaul_rsw
     - ``clk_adc``
     - all
     - 259
     - 2.057
     - 2.231
     - 2.136
   * - downhaul_rsw
     - ``clk_ring``
     - all
     - 129
     - 0.907
     - 0.939
     - 0.920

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
     - -0.67
     - 2.142
     - 2.134 (2.134 to 2.134)
     - -0.008
     - yes
     - bank read to the capture register (balanced with its address)
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_e6_1.u_sram/B_CLK``
     - 1
     - -0.589
     - 2.223
     - 2.241 (2.241 to 2.241)
     - +0.018
     - yes
     - bank read to the capture register (balanced with its address)
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_l1_0.u_sram/B_CLK``
     - 1
     - -0.57
     - 2.242
     - 2.236 (2.236 to 2.236)
     - -0.006
     - yes
     - bank read to the capture register (balanced with its address)
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_l1_1.u_sram/B_CLK``
     - 1
     - -0.596
     - 2.216
     - 2.236 (2.236 to 2.236)
     - +0.020
     - yes
     - bank read to the capture register (balanced with its address)
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_l2_0.u_sram/B_CLK``
     - 1
     - -0.798
     - 2.014
     - 2.002 (2.002 to 2.002)
     - -0.012
     - yes
     - bank read to the capture register (limited by its channel from a balance of -0.891)
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_l2_1.u_sram/B_CLK``
     - 1
     - -0.717
     - 2.095
     - 2.114 (2.114 to 2.114)
     - +0.019
     - yes
     - bank read to the capture register (balanced with its address)
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_l5_0.u_sram/B_CLK``
     - 1
     - -0.746
     - 2.066
     - 2.129 (2.129 to 2.129)
     - +0.063
     - yes
     - bank read to the capture register (balanced with its address)
   * - downhaul_rsw
     - ``clk_core``
     - ``u_bank_l5_1.u_sram/B_CLK``
     - 1
     - -0.721
     - 2.091
     - 2.129 (2.129 to 2.129)
     - +0.038
     - yes
     - bank read to the capture register (balanced with its address)
   * - downhaul_rsw
     - ``clk_adc``
     - ``u_bank_*.u_sram/A_CLK``
     - 8
     - -0.50
     - 1.636
     - 1.598 (1.593 to 1.608)
     - -0.043
     - yes
     - hold on the port A inputs
   * - downhaul_rsw
     - ``clk_core``
     - ``u_slice*/u_coef.g_bank*.u_bank.u_sram/A_CLK``
     - 8
     - -0.30
     - 2.524
     - 2.477 (2.356 to 2.602)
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
     - ``build/downhaul_rsw_revc/7_finish.v build/rsw_slice_revc/7_finish.v``
     - ``build/downhaul_rsw_revc/7_finish.spef build/rsw_slice_revc/7_finish.spef``
