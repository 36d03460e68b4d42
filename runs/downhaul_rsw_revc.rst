Revision C of the top
=====================

Revision C's top at 7.5 ns on revision C's slice, laid out in release 2.1's outline
and pins by the flow of commit 4f50de9 in the work tree (``make
downhaul_rsw_revc-views``) and signed off with ``make record-downhaul_rsw_revc``
(``build/signoff/downhaul_rsw_revc``). The path classes and each ring bank's pair
at global route and after routing are in ``runs/revc_closure``.

What the last attempts changed
------------------------------

Each layout below took every fix that the reports of the one before it justified.
The first two were judged by whole sign-off runs (``build/signoff/scratch-top-c1``
and the first record run, both stopped once the failures were known), the next four
by ``--only slack,antenna`` runs (``build/signoff/scratch-top-t3`` to ``t6``).

=========================== ========================================== =====================================
Layout                      Sign-off's failures                        Fix in the next layout
=========================== ========================================== =====================================
c1: delay cells on the      setup -0.101 ns into ``u_bank_l2_1``        0.2 ns routed setup margin; pool
pool outputs                ``B_ADDR[6]``, a ``nand4_1`` driving       outputs and their buffers held out of
                            110 fF with a 2 ns slew                    the hold repair
record 1: new slice         setup -0.031 ns into ``u_bank_l2_1``;      0.35 ns margin; antenna repair after
budgets                     4 nets into ``u_slice0`` over the          the mode repairs; diodes at far slice
                            antenna rule (up to 438)                   inputs on the routed nets
t3                          setup -0.001 ns into ``u_bank_l2_1``       the pair balanced on the address
                                                                       slack less 0.3 ns
t4                          1 net into ``u_slice0`` at 254 on Metal4,  diodes placed at global route
                            its diode joined over Metal5
t5                          setup -0.103 ns into ``u_bank_l1_1``       0.8 ns transition limit in the
                            ``B_ADDR[5]``, the same ``nand4_1`` case   repairs
t6                          none                                       (this record)
=========================== ========================================== =====================================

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
   SIGNOFF PASS downhaul_rsw_revc: 32 passed; not applicable: rebuilt, record

.. code-block:: text

   setup/func/slow_1p08V_125C   0.074917 ns, pool1_ready to u_slice1/pool_ready
   output_setup/func/slow       0.65709 ns, u_slice2/pool_ctx[3] to pool2_ctx[3]
   hold/func/fast_1p32V_m40C    0.12331 ns, u_arbiter.g_bank[4].u_grant.read_tag[7] to u_crossbar.g_capture[4].tag_held[7]
   removal/capture/fast         0.10621 ns, rst_adc_n to u_adc_reset_sync.stage1/RESET_B (shift the same)
   slew/func/typ_1p20V_25C      67.996 ps (at most 150), 0 of 2258 clock pins over (shift and capture the same)
   frozen                       ports, pins, pin_order, outline: 0 changes
   routing                      0 of 16622 signal nets open, 0 violations, 0 shorts
   antenna                      0 nets break an antenna rule
   drop/VDD, drop/VSS           0.080167 %, 0.07425 % (at most 1.5)
   power                        89.6 mW on the workload at 7.5 ns, typical corner, the slices as their views state
   coverage                     838 of 838 lines, 331 of 331 branches
   mutants                      28 of 30 caught; control 19 of 20; survivors 4, 11 and 90
   levels                       rsw_slice: build/signoff/rsw_slice_revc/report.json says PASS
   goals                        1000 samples per kcycle; die 7,646,520 um2 (at most 7,650,000)

Every fault of the configuration was caught, as in the slice's run.

Against release 2.1
-------------------

=============================== ================== ==================
Figure                          Release 2.1        Revision C
=============================== ================== ==================
``clk_core`` period             8.5106 ns          7.5 ns
Setup slack, slow               +0.388 ns          +0.075 ns
Hold slack, fast                +0.129 ns          +0.106 ns
Synthesized cells               10,505             10,361
Cell area                       271,260 um2        282,161 um2
Die                             7,646,520 um2      7,646,520 um2
Wire length                     2.285 m            2.272 m
Power on the workload, typical  77.90 mW           89.60 mW
Static IR drop, worst rail      0.078%             0.080%
=============================== ================== ==================

Release 2.1's figures are its record in ``runs/signoff.csv``. The top's power
counts the slices only as their Liberty views state.
