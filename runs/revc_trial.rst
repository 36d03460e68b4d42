Revision C trial at 7.5 ns
==========================

Both levels were built at 7.5 ns with revision B1's RTL unchanged and revision B's
flow, up to the clock tree, to classify the paths that the 133.33 MHz grade breaks
(Downhaul-RSW plan, Revision C). The run was made in the work tree with the files of
the commit that adds this record (``make rsw_slice_revc-paths
downhaul_rsw_revc-paths`` and the early runs of ``make rsw_slice_revc-early
downhaul_rsw_revc-early``, all of them steps of ``make revc-trial``). The top read
release 2.1's slice views (``build/rsw_slice_revb1``) in release 2.1's pins. Slack is
at slow with the derates, 0.225 ns of setup uncertainty and parasitics estimated
from placement. No detailed routing was started.

Path classes
------------

Written by ``flow/revc/path_table.py`` from the class reports of
``flow/revc/path_classes.tcl``. Release 2.1's column is the same classes on its
routed layouts at 8.5106 ns with the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Level
     - Path class
     - Release 2.1, routed, 8.5106 ns
     - Trial, placed
     - Trial, clock tree
     - Hold slow
     - Hold fast
     - Worst endpoint, clock tree
   * - ``rsw_slice``
     - fetch_word_* to the window slots
     - 0.994
     - 0.129
     - 0.795
     - 0.374
     - 0.153
     - ``g_context[5].u_context.g_slot[7].word_data[9]$_DFF_P_/D``
   * - ``rsw_slice``
     - fetch_word_* to the slot clock-gate enables
     - 0.763
     - 0.821
     - 0.174
     - 1.349
     - 0.561
     - ``g_context[1].u_context.g_slot[2].u_gate.u_cell/GATE``
   * - ``rsw_slice``
     - any input to the slot clock-gate enables
     - 0.763
     - 0.821
     - 0.174
     - 1.349
     - 0.544
     - ``g_context[1].u_context.g_slot[2].u_gate.u_cell/GATE``
   * - ``rsw_slice``
     - pool_ready into the slice
     - 0.788
     - -0.071
     - 0.117
     - 0.471
     - 0.139
     - ``u_out_fifo.pool_q[0]$_DFFE_PP0P_/D``
   * - ``rsw_slice``
     - slice to the pool ports
     - 1.579
     - 0.826
     - 0.709
     - 0.430
     - 0.168
     - ``pool_q[4]``
   * - ``rsw_slice``
     - coefficient A_CLK to S2
     - 1.620
     - 0.444
     - 0.643
     - 4.843
     - 1.734
     - ``u_coef.s2_coefficients[18]$_DFF_P_/D``
   * - ``rsw_slice``
     - S1 to the coefficient bank inputs
     - 5.522
     - 4.542
     - 4.225
     - 0.224
     - 0.102
     - ``u_coef.g_bank[0].u_bank.u_sram/A_ADDR[2]``
   * - ``rsw_slice``
     - pick loop (picker registers)
     - 1.577
     - 0.977
     - 0.992
     - 0.455
     - 0.129
     - ``u_picker.s0_epoch$_DFF_P_/D``
   * - ``rsw_slice``
     - NCO update (position and cursor)
     - 0.915
     - 0.622
     - 0.595
     - 0.420
     - 0.135
     - ``g_context[2].u_context.position[36]$_DFFE_PP0P_/D``
   * - ``rsw_slice``
     - fetch request outputs
     - 2.123
     - 0.111
     - 0.156
     - 0.395
     - 0.134
     - ``fetch_req_tag[2]``
   * - ``rsw_slice``
     - worst path
     - 0.763
     - -0.071
     - 0.117
     - 0.224
     - 0.101
     - ``u_out_fifo.pool_q[0]$_DFFE_PP0P_/D``
   * - ``downhaul_rsw``
     - bank DOUT to the capture registers
     - 1.251
     - 0.045
     - 0.292
     - 5.612
     - 2.052
     - ``u_crossbar.g_capture[7].data_held[29]$_DFF_P_/D``
   * - ``downhaul_rsw``
     - queue and grant to B_ADDR and B_MEN
     - 1.051
     - 0.648
     - 0.850
     - 1.113
     - 0.384
     - ``u_bank_l2_0.u_sram/B_ADDR[0]``
   * - ``downhaul_rsw``
     - band write registers to the bank write port
     - 22.079
     - 21.784
     - 21.547
     - 0.184
     - 0.104
     - ``u_bank_l2_1.u_sram/A_MEN``
   * - ``downhaul_rsw``
     - crossbar (capture to the slice words)
     - 2.913
     - 2.012
     - 2.733
     - 0.452
     - 0.123
     - ``u_crossbar.g_output[0].data_held[3]$_DFF_P_/D``
   * - ``downhaul_rsw``
     - crossbar to the slices' fetch_word pins
     - 3.512
     - 2.977
     - 2.623
     - 1.027
     - 0.373
     - ``u_slice0/fetch_word_data[0]``
   * - ``downhaul_rsw``
     - slices' fetch requests to the queues
     - 1.512
     - 0.526
     - 0.585
     - 0.938
     - 0.363
     - ``u_arbiter.g_queue[3].u_queue.head_priority[0]$_DFF_PP0_/D``
   * - ``downhaul_rsw``
     - poolN_ready into the slices
     - 0.457
     - 0.236
     - -0.267
     - 0.421
     - 0.086
     - ``u_slice1/pool_ready``
   * - ``downhaul_rsw``
     - slices to the pool ports
     - 1.182
     - 0.825
     - 0.510
     - 0.320
     - 0.111
     - ``pool3_valid``
   * - ``downhaul_rsw``
     - worst path
     - 0.457
     - 0.045
     - -0.267
     - 0.184
     - 0.086
     - ``u_slice1/pool_ready``

After the tree one endpoint group outside these classes came within 0.375 ns (5% of
the period), the end of a scan chain at ``scan_out`` under its new 5.9 ns budget.
The endpoints under it, from ``paths.5_clock.other.tsv``:

===== ======== ===== ====================================================================
Level Slack    Count Start and end group
===== ======== ===== ====================================================================
slice +0.117   8     pool_ready -> u_out_fifo.pool_q[*]
slice +0.139   4     pool_ready -> u_out_fifo.pool_ctx[*]
slice +0.140   3     pool_ready -> u_out_fifo.credit[*]
slice +0.150   8     pool_ready -> u_out_fifo.pool_i[*]
slice +0.150   9     pool_ready -> u_out_fifo.read_pointer[*]
slice +0.156   7     u_requester.fetch_req_tag[*] -> fetch_req_tag[*]
slice +0.169   1     pool_ready -> u_out_fifo.pool_epoch
slice +0.174   8     fetch_word_valid -> g_context[*].u_context.g_slot[*].u_gate.u_cell
slice +0.177   9     pool_ready -> u_out_fifo.occupied[*]
slice +0.239   1     pool_ready -> u_out_fifo.pool_valid
slice +0.258   3     fetch_word_valid -> g_context[*].u_context.slot_state[*]
slice +0.297   1     u_requester.fetch_req_tag[*] -> scan_out[*]
slice +0.351   2     fetch_word_tag[*] -> g_context[*].u_context.g_slot[*].u_gate.u_cell
top   -0.267   1     pool1_ready -> u_slice1/pool_ready
top   -0.212   1     pool0_ready -> u_slice0/pool_ready
top   -0.207   1     pool2_ready -> u_slice2/pool_ready
top   -0.200   1     pool3_ready -> u_slice3/pool_ready
top   +0.292   32    u_bank_e6_1.u_sram/B_DOUT[*] -> u_crossbar.g_capture[*].data_held[*]
top   +0.311   32    u_bank_e6_0.u_sram/B_DOUT[*] -> u_crossbar.g_capture[*].data_held[*]
top   +0.320   32    u_bank_l2_0.u_sram/B_DOUT[*] -> u_crossbar.g_capture[*].data_held[*]
top   +0.332   32    u_bank_l2_1.u_sram/B_DOUT[*] -> u_crossbar.g_capture[*].data_held[*]
top   +0.343   32    u_bank_l1_0.u_sram/B_DOUT[*] -> u_crossbar.g_capture[*].data_held[*]
top   +0.347   32    u_bank_l1_1.u_sram/B_DOUT[*] -> u_crossbar.g_capture[*].data_held[*]
top   +0.365   24    u_bank_l5_0.u_sram/B_DOUT[*] -> u_crossbar.g_capture[*].data_held[*]
===== ======== ===== ====================================================================

Clock trees and hold buffers
----------------------------

The project's clock and hold-buffer checks on the trees (``CHECK_STAGE=5_clock``,
placement parasitics; the clock check read revision B1's functional constraints,
which give the same trees). The top's check stops at the schedule entry of the
slices' coefficient banks, because at this stage the slices are views without
netlists, so the hierarchy's figure is not measured here.

::

   rsw_slice/clock_tree.log:clock_tree rsw_slice: 48 spare instances left out
   rsw_slice/clock_tree.log:clk_core registers: 4190 pins, 1.551 to 1.683 ns, mean 1.601 ns
   rsw_slice/clock_tree.log:clk_core insertion 1.683 ns, limit 2.70
   rsw_slice/clock_tree.log:clk_core skew 0.132 ns, limit 0.60
   rsw_slice/clock_tree.log:clk_core u_coef.g_bank*.u_bank.u_sram/A_CLK: 2 pins, 1.295 to 1.340 ns, offset -0.306 to -0.261 ns, planned -0.30
   rsw_slice/clock_tree.log:clock_tree rsw_slice: PASS
   rsw_slice/hold_buffers.log:hold buffers: 67 cells, 609.6 um2 of 461505.3 um2 cell area, 0.13 %, limit 10.0 %
   downhaul_rsw/clock_tree.log:clock_tree downhaul_rsw: 92 spare instances left out
   downhaul_rsw/clock_tree.log:clk_adc registers: 259 pins, 2.158 to 2.247 ns, mean 2.211 ns
   downhaul_rsw/clock_tree.log:clk_adc insertion 2.247 ns, limit 5.10
   downhaul_rsw/clock_tree.log:clk_adc skew 0.089 ns, limit 0.80
   downhaul_rsw/clock_tree.log:clk_core registers: 1870 pins, 3.259 to 3.366 ns, mean 3.330 ns
   downhaul_rsw/clock_tree.log:clk_core insertion 3.366 ns, limit 5.10
   downhaul_rsw/clock_tree.log:clk_core skew 0.107 ns, limit 0.80
   downhaul_rsw/clock_tree.log:clk_ring registers: 129 pins, 1.050 to 1.091 ns, mean 1.075 ns
   downhaul_rsw/clock_tree.log:clk_ring insertion 1.091 ns, limit 5.10
   downhaul_rsw/clock_tree.log:clk_ring skew 0.040 ns, limit 0.80
   downhaul_rsw/clock_tree.log:clk_core u_bank_*.u_sram/B_CLK: 8 pins, 2.806 to 2.885 ns, offset -0.524 to -0.445 ns, planned -0.40
   downhaul_rsw/clock_tree.log:clk_adc u_bank_*.u_sram/A_CLK: 8 pins, 1.671 to 1.762 ns, offset -0.539 to -0.449 ns, planned -0.50
   downhaul_rsw/clock_tree.log:FAIL: schedule entry u_slice*/u_coef.g_bank*.u_bank.u_sram/A_CLK (clk_core) matches no clock pin
   downhaul_rsw/clock_tree.log:clock_tree downhaul_rsw: FAIL (1 faults)
   downhaul_rsw/hold_buffers.log:hold buffers: 318 cells, 3810.2 um2 of 265435.8 um2 cell area, 1.44 %, limit 10.0 %

Early sign-off
--------------

``signoff run --early`` on each placed DEF (``build/signoff/rsw_slice_revc-early``,
``build/signoff/downhaul_rsw_revc-early``). Nothing failed. An early run judges no
slack, so the failing classes above are the plan's to classify.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  constrained  26 of 26 items passed, 45 s
   PASS  exceptions   3 of 3 items passed, 45 s
   PASS  sdc          30 of 30 items passed, 45 s
   figures: timed_endpoints=36331 exceptions=10 excepted_endpoints=6 max_delays_ns=4
   SIGNOFF PARTIAL rsw_slice_revc (not signed off): 4 passed; not applicable: placement; the rest not run
   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  sdc          32 of 32 items passed, 30 s
   PASS  exceptions   3 of 3 items passed, 30 s
   PASS  constrained  26 of 26 items passed, 30 s
   figures: timed_endpoints=21619 exceptions=23 excepted_endpoints=276 max_delays_ns=75.438
   SIGNOFF PARTIAL downhaul_rsw_revc (not signed off): 4 passed; not applicable: placement; the rest not run

Layout at placement
-------------------

``runs/rsw_slice_revc_placed.png`` and ``runs/downhaul_rsw_revc_placed.png``
(``make rsw_slice_revc-picture downhaul_rsw_revc-picture``). The slice's outline,
banks and pins are release 2.1's, with the cells at 58% after the tree. The top is
release 2.1's floorplan.

What was not checked
--------------------

* No level was routed, so the slack is from estimated parasitics. The plan expects
  setup to read worse at global route and better again once extracted.
* The top's slack at the slice pins comes from release 2.1's slice views, not from a
  revision C slice.
* Sign-off's timing was not run on the trial, since it needs a routed layout.
