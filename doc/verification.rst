Downhaul-RSW verification
=========================

The testbench ``downhaul_rsw_tb`` drives the top through its ports only. It was
written from the Downhaul-RSW interface, by an engineer who did not write the RTL,
together with a reference model (``tb/rsw_model.sv``) that computes every context's
expected samples and epoch flags from the band streams and the programming. Clocks
run at their real periods (``clk_core`` 8.5106 ns, ``clk_adc`` 24.4379 ns,
``clk_ring`` 40 ns, ``scan_clk`` 40 ns). A register-ring host builds frames, band
generators drive random 4-bit I/Q, and a pool sink per link applies a ready pattern.
Samples of one context are checked in order, and the order among contexts is free,
as the interface allows. A watchdog ends every run.

Runs
----

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

============== ================================================================= ==================
Run            What it does                                                      Findings
============== ================================================================= ==================
workload       all four slices with every context at steps from 2 to 4, each     R1, R2, R9
               slice on its own band, streams started 700 words behind a filled
               ring; prints ``FIGURE slice_samples_per_kcycle``
single         one stream per slice, alone on its band, at steps 4, 2 and 3.75,  R2, R3
               asserting a sample in every cycle after warm-up; a step-20 stream
               that reaches the writer, one ahead of it, one with too large an
               increment and one disabled
contention     all slices on one band at and past the banks' capacity, with      R1, C4
               stalled pools, streams that fall behind and overrun
adc_reset      ``rst_adc_n`` alone at its minimum length in mid-traffic, a       R4, C3
               restart 100 words behind a writer that has not filled its ring,
               the first words after the reset, and a second reset
ring_reset     ``rst_ring_n`` in every cycle of a transfer, no write replayed    R5, C2
               or lost without an answer, an access in the first ring cycle
               after the reset, malformed and foreign frames
core_reset     ``rst_core_n`` alone in mid-traffic and at every cycle from byte  R5, C2
               1 to byte 20 of a write, accesses during the reset answer 0x02
coef           coefficient load and swap under running streams, shadow writes   R6, R11, C1
               without commit, rate commits that keep the code phase, full
               commits of a stream issuing every cycle
resets         all three resets together at their minimum lengths from a random  reset lengths
               start
ready          a long pool stall and random ready patterns                       R9
============== ================================================================= ==================

The protocol models' counterexamples (Downhaul-RSW protocol models) map onto these
runs: a stop with words in flight (adc_reset), two fences within one fetch and a
commit in the cycle a word returns (coef), a starved queue head (contention), and
one pick per cycle at step 4 (single).

Running
-------

``signoff run signoff/downhaul_rsw.toml --only lock,design,bench`` builds the bench in
Verilator and runs every entry of the plusargs list in ``designs/downhaul_rsw.json``.
The simulator of the team (``tools/``) runs the same files four-state.

Status
------

In the landing check on commit 19660db, 14 of the 15 sign-off items of the bench pass,
and the workload prints ``FIGURE slice_samples_per_kcycle 1000``. The ``core_reset``
run stops with the simulator's timing error ("Encountered process that should've been
resumed at an earlier simulation time") before its verdict. It is listed in
``signoff/pending``. Coverage and mutants have not been run on this bench yet.
