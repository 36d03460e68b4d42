Revision C of the slice
=======================

Revision C's slice at 7.5 ns, laid out from revision C's RTL in release 2.1's die by
the flow of commit 50c9bc5 in the work tree (``make rsw_slice_revc-views``) and
signed off with ``make record-rsw_slice_revc`` (``build/signoff/rsw_slice_revc``).
The path classes of the same layout, at global route and after routing, are in
``runs/revc_closure``.

Sign-off
--------

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       15 of 15 items passed
   PASS  electrical   28 of 28 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       13 of 13 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsw_slice_revc: 31 passed; not applicable: rebuilt, levels, record

.. code-block:: text

   setup/func/slow_1p08V_125C   0.10406 ns, fetch_word_tag[7] to g_context[2].u_context.slot_state[1]$_DFF_PP0_/D
   output_setup/func/slow       0.33137 ns, u_out_fifo.select$_DFFE_PP0P_/Q to pool_q[4]
   setup/func/typ_1p20V_25C     0.65937 ns, pool_ready to u_out_fifo.moved$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C    0.116 ns, scan_in[1] to g_context[0].u_context.position[3]$_DFFE_PP0P_/SCD
   hold/capture/fast            0.11989 ns (shift the same)
   slew/func/typ_1p20V_25C      62.26 ps (at most 150), 0 of 4217 clock pins over (shift and capture the same)
   slew, every mode and corner  0 pins over (worst u_coef.g_bank[0].u_bank.u_sram/A_REN 0.3251 ns at slow)
   frozen                       ports: 0 changes; outline: 0 changes
   routing                      0 of 25399 signal nets open, 0 violations, 0 shorts
   drop/VDD, drop/VSS           0.04125 %, 0.046167 % (at most 1.5)
   power                        18.45 mW on the workload at 7.5 ns, typical corner
   coverage                     487 of 487 lines, 195 of 195 branches
   mutants                      28 of 30 caught (1 equivalent, 1 set aside); control 20 of 20; survivors 6 and 22
   goals                        1000 samples per kcycle (at least 1000); die 999,274 um2 (at most 1,000,000)

Every fault of the configuration was caught: part 1's picker and lost-alternate
faults by the bench's own checks (workload, lap and contention runs), and the seven
output-stage faults by the stage's assertions, ``stage_order``, ``stage_valid``,
``stage_holds_two``, ``credit_after_transfer`` and ``ten_held`` failing first.

Against release 2.1
-------------------

=============================== ================== ==================
Figure                          Release 2.1        Revision C
=============================== ================== ==================
``clk_core`` period             8.5106 ns          7.5 ns
Setup slack, slow               +0.625 ns          +0.104 ns
Hold slack, fast                +0.135 ns          +0.116 ns
Synthesized cells               19,288             19,830
Registers                       4,190              4,217
Cell area                       459,852 um2        470,906 um2
Utilization, synthesized        53.00%             53.59% (kept outline)
Die                             999,274 um2        999,274 um2
Wire length                     1.383 m            1.419 m
Power on the workload, typical  15.87 mW           18.45 mW
Static IR drop, worst rail      0.042%             0.046%
=============================== ================== ==================

Release 2.1's figures are its record in ``runs/signoff.csv``. The power rises with
the clock, 8.5106 / 7.5 = 1.135 times, and with the second output register.
