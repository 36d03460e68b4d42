Revision C1 of the top
======================

Revision C1's top at 7.5 ns on revision C's slice, laid out in release 2.1's outline
and pins by the flow of commit 00f587d in the work tree (``make
downhaul_rsw_revc1-views``) and signed off with ``make record-downhaul_rsw_revc1``
(``build/signoff/downhaul_rsw_revc1``). The RTL is revision C's with the ring node
mended (``eco/revc1.patch``), and the functional constraints apply the 3.5 ns bound
to the slices' ``rst_core_n`` pins (Downhaul-RSW plan, Revision C1).

First layout
------------

The first layout, with revision C's stage scripts unchanged, missed setup on three
ready ports after routing in the flow's extraction:

.. code-block:: text

   poolN_ready into the slices   -0.075 ns   pool2_ready to u_slice2/pool_ready
   launch reference              2.944 ns    (top's clk_core registers 2.469 to 3.038 ns, mean 2.805 ns)

The top's ``clk_core`` registers fell into two groups 0.45 ns apart. The tree
builder had copied the ``clk_core`` mux, and the copy (``sg13g2_mux2_1``, fed from a
leaf buffer of its own) no longer matched the mux (``sg13g2_mux2_2``) by master and
input net. The bank branches' tuning then put its three root delay buffers behind
the mux alone, and the 774 registers behind the copy (the arbiter, the bridge, the
pointer routes, the top registers and part of the crossbar) stayed early. The port
budgets count from the register nearest the mean, which lay in the gap, 0.14 ns
after the mean that the slices' clock pins are brought to. A second run with the
tree builder's skew limit at 0.15 ns gave the same tree and was dropped. In the
record layout a copy is found by the nets that its inputs and select come from
through buffers and inverters.

=================================== ========================== ==========================
Routed top, flow's extraction       First layout               Record layout
=================================== ========================== ==========================
Top clk_core registers              2.469 to 3.038 ns          2.546 to 2.823 ns
Through the hierarchy, skew         0.568 ns                   0.277 ns
``poolN_ready`` into the slices     -0.075 ns                  +0.096 ns
Slices to the pool ports            not read                   +0.463 ns
Worst hold, fast                    +0.12 ns                   +0.129 ns
=================================== ========================== ==========================

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        72 of 72 items passed
   PASS  antenna      1 of 1 items passed
   PASS  clocks       21 of 21 items passed
   PASS  electrical   28 of 28 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  faults       13 of 13 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS downhaul_rsw_revc1: 32 passed; not applicable: rebuilt, record

.. code-block:: text

   setup/func/slow_1p08V_125C   0.091988 ns, u_arbiter.g_queue[3].u_queue.head_priority[1] to u_arbiter.g_queue[1].u_queue.entry[4][16]
   setup/func/typ_1p20V_25C     0.7517 ns, pool0_ready to u_slice0/pool_ready
   output_setup/func/slow       0.65159 ns, u_slice2/pool_ctx[3] to pool2_ctx[3]
   hold/func/fast_1p32V_m40C    0.12404 ns, adc_l5[0] to u_packer_l5.g_lane[0].lane_data[0]
   hold/capture/fast_1p32V_m40C 0.083542 ns, scan_in[0] to u_crossbar.g_capture[7].data_held[0]/SCD
   removal/func/fast            0.37323 ns, u_core_reset_sync.stage2 to u_wptr_sync_l1.write_pointer[2]/RESET_B
   slew/func/typ_1p20V_25C      54.315 ps (at most 150), 0 of 2259 clock pins over (shift and capture the same)
   port_skew/shift/slow         1.1374 ns (at most 1.2), scan_clk, 0 of 930 port registers over
   frozen                       ports, pins, pin_order, outline: 0 changes
   routing                      0 of 16901 signal nets open, 0 violations, 0 shorts
   antenna                      0 nets break an antenna rule
   drop/VDD, drop/VSS           0.10558 %, 0.079 % (at most 1.5)
   power                        89.74 mW on the workload at 7.5 ns, typical corner, the slices as their views state
   coverage                     845 of 845 lines, 335 of 335 branches
   mutants                      28 of 30 caught; control 19 of 20
   levels                       rsw_slice: build/signoff/release-rsw_slice_revc/report.json says PASS
   goals                        1000 samples per kcycle; die 7,646,520 um2 (at most 7,650,000)

Every fault of the configuration was caught, as in the slice's run. The slice's
record run is release 3.0's (``runs/rsw_slice_revc``), and its release run passed
again on the same layout (``runs/release.rst``, Release 3.1).

Reset route to the slices
-------------------------

``make revc1-reset-route`` times the path from ``rst_core_n`` to each slice's pin in
OpenSTA on the record layout (slow Liberty, the routed SPEF), once with release
3.0's constraints and once with revision C1's:

.. code-block:: text

   constraints/downhaul_rsw_revc.func.sdc     Required  Actual  Slack
   u_slice0/rst_core_n (rsw_slice)            8.195     1.362   6.832 (MET)
   u_slice3/rst_core_n (rsw_slice)            8.202     0.356   7.846 (MET)
   constraints/downhaul_rsw_revc1.func.sdc
   u_slice0/rst_core_n (rsw_slice)            4.195     1.362   2.832 (MET)
   u_slice3/rst_core_n (rsw_slice)            4.202     0.356   3.846 (MET)

The required time adds the slice view's setup time on the pin, which is negative
(0.695 ns at ``u_slice0``). With release 3.0's lines the path is held to one core
period, with revision C1's to 3.5 ns. The router's timer reported 3.5 ns with
either file. Sign-off's slack check passed at every corner with the new bound in
place (Sign-off above).

Own checks
----------

``make own-checks-revc1`` passed on the record layouts (``build/checks/revc1``):

.. code-block:: text

   clk_core insertion 2.851 ns, limit 5.10; skew 0.304 ns, limit 0.80 (hierarchy)
   clk_core insertion 1.652 ns, limit 2.70; skew 0.134 ns, limit 0.60 (slice)
   hold buffers: 1080 cells, 13887.4 um2 of 288108.6 um2 cell area, 4.82 %, limit 10.0 % (top)
   hold buffers: 1108 cells, 8544.0 um2 of 470905.7 um2 cell area, 1.81 %, limit 10.0 % (slice)
   bank B_CLK offsets -0.383 to -0.486 ns, each within 27 ps of its plan
   flat timing func slow setup 0.160 ns, fast hold 0.129 ns; shift and capture hold 0.079 ns (fast)
   spare_distance: worst 234.5 um, reach 250.0 um
   scan shift, scan capture, unknown control outputs: PASS

Against release 3.0
-------------------

=============================== ================== ==================
Figure                          Release 3.0        Revision C1
=============================== ================== ==================
Setup slack, slow               +0.075 ns          +0.092 ns
Hold slack, fast                +0.106 ns          +0.084 ns
Synthesized cells               10,361             10,364
Cell area                       282,161 um2        288,110 um2
Wire length                     2.272 m            2.310 m
Power on the workload, typical  89.60 mW           89.74 mW
Static IR drop, worst rail      0.080%             0.106%
Hold buffers, top               3.13%              4.82%
Clock skew through hierarchy    0.256 ns           0.304 ns
=============================== ================== ==================

Release 3.0's figures are its record in ``runs/signoff.csv`` and its own checks
(``runs/downhaul_rsw_revc``). The three more synthesized cells are the ring node's
flip-flop and its gates. The hold buffers grew by 1.7 points of cell area, which
this record does not explain.
