Revision C closure at 7.5 ns
============================

Both levels of revision C were laid out from revision C's RTL in the work tree, the
slice with the flow of commit 50c9bc5 and the top with that of commit 4f50de9
(``make rsw_slice_revc-views downhaul_rsw_revc-views``),
and the path classes of ``flow/revc/path_classes.tcl`` read at global route and
after routing (``make revc-closure``). Slack is at slow and hold at slow and fast,
with propagated clocks, the derates and 0.225 ns of setup uncertainty. Global route
reads the router's estimated parasitics after the first repair (``6_global``), and
the routed column the flow's extraction at the finish. The trial's column is its
clock tree with revision B1's RTL (``runs/revc_trial``). Sign-off's figures for the
same layouts are in ``runs/rsw_slice_revc`` and ``runs/downhaul_rsw_revc``.

The tables below were written by ``flow/revc/closure_table.py``
(``build/revc_closure.rst``); edit the generator, not the tables.

Path classes
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Path class
     - Trial, clock tree
     - Global route
     - Hold slow
     - Hold fast
     - Routed
     - Hold slow
     - Hold fast
   * - ``rsw_slice``
     - fetch_word_* to the window slots
     - 0.795
     - 0.965
     - 0.304
     - 0.117
     - 1.108
     - 0.427
     - 0.158
   * - ``rsw_slice``
     - fetch_word_* to the slot clock-gate enables
     - 0.174
     - 0.331
     - 1.325
     - 0.517
     - 0.303
     - 1.330
     - 0.513
   * - ``rsw_slice``
     - any input to the slot clock-gate enables
     - 0.174
     - 0.331
     - 1.175
     - 0.456
     - 0.303
     - 1.180
     - 0.454
   * - ``rsw_slice``
     - pool_ready into the slice
     - 0.117
     - 0.258
     - 0.419
     - 0.146
     - 0.251
     - 0.410
     - 0.140
   * - ``rsw_slice``
     - slice to the pool ports
     - 0.709
     - 0.204
     - 0.416
     - 0.135
     - 0.189
     - 0.500
     - 0.172
   * - ``rsw_slice``
     - coefficient A_CLK to S2
     - 0.643
     - 0.996
     - 4.946
     - 1.788
     - 1.067
     - 4.914
     - 1.757
   * - ``rsw_slice``
     - S1 to the coefficient bank inputs
     - 4.225
     - 3.336
     - 0.312
     - 0.109
     - 3.264
     - 0.416
     - 0.175
   * - ``rsw_slice``
     - pick loop (picker registers)
     - 0.992
     - 1.179
     - 0.456
     - 0.160
     - 1.292
     - 0.463
     - 0.162
   * - ``rsw_slice``
     - NCO update (position and cursor)
     - 0.595
     - 0.383
     - 0.385
     - 0.115
     - 0.432
     - 0.393
     - 0.125
   * - ``rsw_slice``
     - fetch request outputs
     - 0.156
     - 0.456
     - 0.346
     - 0.102
     - 0.275
     - 0.459
     - 0.154
   * - ``rsw_slice``
     - worst path
     - 0.117
     - 0.204
     - 0.298
     - 0.101
     - 0.189
     - 0.387
     - 0.125
   * - ``downhaul_rsw``
     - bank DOUT to the capture registers
     - 0.292
     - 0.350
     - 5.429
     - 1.934
     - 0.369
     - 5.439
     - 1.944
   * - ``downhaul_rsw``
     - queue and grant to B_ADDR and B_MEN
     - 0.850
     - 0.430
     - 1.212
     - 0.429
     - 0.374
     - 1.129
     - 0.423
   * - ``downhaul_rsw``
     - band write registers to the bank write port
     - 21.547
     - 21.758
     - 0.221
     - 0.105
     - 21.739
     - 0.394
     - 0.177
   * - ``downhaul_rsw``
     - crossbar (capture to the slice words)
     - 2.733
     - 3.107
     - 0.348
     - 0.099
     - 3.067
     - 0.428
     - 0.150
   * - ``downhaul_rsw``
     - crossbar to the slices' fetch_word pins
     - 2.623
     - 1.616
     - 0.935
     - 0.356
     - 2.059
     - 1.039
     - 0.387
   * - ``downhaul_rsw``
     - slices' fetch requests to the queues
     - 0.585
     - 0.323
     - 1.137
     - 0.444
     - 0.614
     - 0.985
     - 0.390
   * - ``downhaul_rsw``
     - poolN_ready into the slices
     - -0.267
     - 0.343
     - 0.383
     - 0.114
     - 0.144
     - 0.542
     - 0.177
   * - ``downhaul_rsw``
     - slices to the pool ports
     - 0.510
     - 0.347
     - 0.588
     - 0.223
     - 0.411
     - 0.498
     - 0.194
   * - ``downhaul_rsw``
     - worst path
     - -0.267
     - 0.298
     - 0.221
     - 0.097
     - 0.144
     - 0.394
     - 0.140

Every class passes at both stages. The slice's pool classes are judged at its new
budgets (5.9 ns on ready, 6.0 ns on the outputs), so they read lower than the
trial's at 5.8 ns. The top's ready class is the thinnest of the top (+0.144 ns);
each ready port carries two hold buffers (Downhaul-RSW design review, P5).

Bank pairs
----------

Each ring bank's DOUT and address slack at global route, before the offsets were
set, the balance offset o_now + (S_dout - S_addr) / 2 from them, the offset that the
flow planned (the balance, or the channel's arrival where no delay was left to take
out), and the bank's pair after routing with its routed offset. Offsets are from the
mean clk_core arrival of the top's registers.

.. list-table::
   :header-rows: 1

   * - Bank
     - DOUT, global route
     - Address, global route
     - Sum
     - Balance offset
     - Planned offset
     - DOUT, routed
     - Address, routed
     - Sum
     - Routed offset
   * - ``u_bank_e6_0.u_sram``
     - 0.488
     - 0.908
     - 1.395
     - -0.67
     - -0.67
     - 0.582
     - 0.772
     - 1.354
     - -0.678
   * - ``u_bank_e6_1.u_sram``
     - 0.481
     - 0.738
     - 1.219
     - -0.589
     - -0.589
     - 0.441
     - 0.666
     - 1.107
     - -0.571
   * - ``u_bank_l1_0.u_sram``
     - 0.347
     - 0.709
     - 1.055
     - -0.57
     - -0.57
     - 0.369
     - 0.374
     - 0.743
     - -0.576
   * - ``u_bank_l1_1.u_sram``
     - 0.387
     - 0.799
     - 1.186
     - -0.596
     - -0.596
     - 0.431
     - 0.589
     - 1.019
     - -0.576
   * - ``u_bank_l2_0.u_sram``
     - 0.677
     - 1.219
     - 1.896
     - -0.891
     - -0.798
     - 0.688
     - 0.824
     - 1.512
     - -0.810
   * - ``u_bank_l2_1.u_sram``
     - 0.557
     - 0.957
     - 1.514
     - -0.717
     - -0.717
     - 0.582
     - 0.754
     - 1.336
     - -0.698
   * - ``u_bank_l5_0.u_sram``
     - 0.701
     - 0.995
     - 1.697
     - -0.746
     - -0.746
     - 0.588
     - 0.940
     - 1.529
     - -0.683
   * - ``u_bank_l5_1.u_sram``
     - 0.742
     - 0.986
     - 1.728
     - -0.721
     - -0.721
     - 0.646
     - 1.001
     - 1.646
     - -0.683

The balance is taken on the address slack less 0.3 ns, the gap between the flow's
extraction and sign-off's on these routes. Band l2's channel had no delay left, so
``u_bank_l2_0`` stays at its channel's arrival (-0.798 ns against a balance of
-0.891 ns); every other bank reached its balance. The routed pins stand within
55 ps of their planned offsets in the flow's reading, and the own clock check
gives each pin's routed offset (``doc/skew_schedule_revc.rst``). The smallest routed
sum, 0.743 ns at ``u_bank_l1_0``, bounds the pair at (14.55 - 0.74) / 1.94 = 7.12 ns
in the flow's extraction.
