Downhaul-RSW verification
=========================

The top-level testbench ``downhaul_rsw_tb`` (``tb/downhaul_rsw_tb.sv``) drives
``downhaul_rsw`` at its real clock periods and checks every sample on the four pool
links against a reference model (``tb/rsw_model.sv``). Both were written from the
Downhaul-RSW interface alone, without the RTL. The bench reads no files, uses
no DPI and makes no hierarchical reference into the design, so it runs unchanged
on the RTL and on netlists.

Testbench
---------

The bench is built from these parts:

* Clock generators at the periods below, with start phases drawn from the seed.
* Four band generators, one per ``adc_*`` port, that drive random, extreme
  (every nibble -8 or 7) or counting samples at the falling edge of ``clk_adc`` and
  record what each writer must hold. Sample 0 is the byte at the third rising edge
  after ``rst_adc_n`` rises, and each reset of ``clk_adc`` starts a new record.
* A register-ring host that builds frames byte by byte at the falling edge of
  ``clk_ring``. The same process checks the node's output one cycle later: every
  byte must pass unchanged except bytes 14 to 18 of a frame addressed to 0x52,
  which are returned to the access as its answer.
* A register model of every top, context and coefficient register, with the
  staging registers and both coefficient banks of each slice.
* Four pool sinks whose ``ready`` can be held high, held low, toggled each cycle or
  drawn at random. They check that an offer stays unchanged until it moves and
  that ``poolN_valid`` is 0 during ``rst_core_n``.
* One scoreboard per context.
* A watchdog of 250 us (400 us for the long runs).

All three resets fall before the first clock edge and are then released after
their lengths, so every asynchronous reset acts at once. The random-start run
instead lets the clocks run for three ring cycles with the resets high, so that the
reset synchronizers load ones and every reset inside sees a falling edge, as the
level-sensitive reset of the cells would give. Without that, a flop behind a
closed clock gate whose reset starts low keeps its random value in RTL simulation.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Note
   * - ``clk_core``
     - ``+period_ns`` (8.5106 ns)
     - appended by sign-off to every run
   * - ``clk_adc``
     - 24.4379 ns
     -
   * - ``clk_ring``
     - 40 ns
     -
   * - ``scan_clk``
     - 40 ns
     - toggled in the workload run only, with ``scan_mode`` at 0

A run ends with ``BENCH PASS`` when no check failed, else ``BENCH FAIL``. Each
failure prints an ``ERROR`` line with the time, the place and the expected and
seen values.

Scoreboard
~~~~~~~~~~

The model computes each context's output sequence exactly as Downhaul-RSW
interface, Resampling, states, from the samples that the band generator recorded. A
13-bit ring position is placed on the writer's sample count at the commit, using
the ring pointer ranges, so that wrapping positions and pointers need no special
case. Outputs of different contexts may interleave freely, and within a context
they must come in order with none missing.

A commit, a bank swap and a stop take effect at a pick boundary, which the pool
link cannot show. The scoreboard therefore keeps every reading of a context's
history that fits the outputs seen so far. An event may act from the time byte 7
of its frame is sent, and it must have acted before the slice moves more than ten
samples after the answer (the slice holds at most ten samples picked but not
moved). A rate commit with a small change of increment can fit several switch
points for many outputs, and all of them are kept until the outputs tell them
apart.

Further checks on the streams:

* A context that has caught up with its writer must already have given every
  output whose eight samples lie in words written six or more words ago.
* A context whose next output lies more than 1008 words behind the writer, after
  allowing for the ten held samples, must report overrun.
* A stream held still by an increment of 0 must give its last output no earlier
  than the word that puts it 1009 words behind is written, and no later than
  250 ns after it.
* A commit that the bench aims within three words of a pointer range edge is
  reported as a bench fault, because the synchronized write pointer lags the
  bench's count by about a word.

Coefficient banks are taken as unknown after every reset of ``clk_core``, and the
bench reloads them before it runs a stream. An output that would use a branch the
bench never loaded is reported as a bench fault.

Runs
----

Sign-off runs the bench once for each entry below. The seed sets the stream
parameters, coefficients, sample data and clock phases.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review items
   * - ``+test=workload +seed=1``
     - Each slice reads its own band through a rotated ``BAND_ROUTE``, six contexts
       per slice at steps of 2 to 4 samples, committed 700 words behind a filled
       ring. Prints ``FIGURE slice_samples_per_kcycle``, the least over the slices
       of samples moved in a 2000-cycle window with every pool ready, and fails if
       any slice misses a cycle. Toggles ``scan_clk``.
     - R2, R9
   * - ``+test=single +seed=2``
     - One stream alone per slice at steps 4.0, 2.0 and 3.75, each of which must
       move a sample in every one of 300 cycles after warm-up. Then a step-20
       stream that catches up and waits, one placed 3 words ahead of the writer,
       one 9 words ahead (overrun), an increment above 20.0 and a disabled
       context. Before them, the register-ring cases: foreign frames, long frames,
       unknown commands (0x03), frames that end before byte 8 or between bytes 8
       and 18, unmapped and read-only addresses, and random values through the
       shadow and staging registers.
     - R2, R3
   * - ``+test=contention +seed=3``
     - All four slices on L1/E1. Slice 0 carries six streams 960 words behind,
       slices 1 to 3 fourteen streams 400 words behind, 1.74 words a cycle at
       real time. Over 3000 cycles the streams must together advance at least 97%
       as far as the writer, each stream of slice 0 at least 90% of the pace of
       the writer or of the other slices' streams, whichever is less, and none may
       overrun. Three more streams then take the band to 23, after which every
       pool stalls for 600 cycles and a stream started 995 words behind in a
       stalled slice must overrun.
     - R1, R3, C4
   * - ``+test=adc_reset +seed=4``
     - ``rst_adc_n`` alone at its minimum length under traffic on all bands with
       random and toggling ``ready``. Every stream stops with status 0x4 and moves
       at most fourteen more samples, ``BAND_STATUS`` shows the reset and clears on
       a write of ones. A context restarted 100 words behind the writer just after
       the reset must overrun. Streams restarted at sample 0 check the first
       sample after the reset, and a commit made during a long second reset must
       stop with status 0x4.
     - R4, C3, R9
   * - ``+test=ring_reset +seed=5``
     - ``rst_ring_n`` at its minimum length at every core cycle from byte 5 to
       byte 20 of a write, alternating a bank swap and a ``CTX_INCR`` write. The
       register holds the old or the new value, and the new one if the write
       answered 0x01. Three completed swaps are each followed by an idle ring reset
       and must not be replayed. A write starts in the first ring cycle after a
       reset. A stream runs on throughout and must be undisturbed.
     - R5, C2
   * - ``+test=core_reset +seed=6``
     - ``rst_core_n`` alone in mid-traffic, then an access made while it is held
       (answers 0x02), then the reset at its minimum length swept across a write
       from 480 ns before byte 8 to 280 ns after it, one core cycle apart through
       the transfer and around the end of the four ring cycles after release. A
       write started before the reset must not survive it, one in the reset or
       the four cycles after must answer 0x02 and change nothing, and a later one
       must answer 0x01 and land. A stream started afterwards checks that the
       writers ran on.
     - R5, C2
   * - ``+test=coef +seed=7``
     - All 64 branches loaded and extreme samples on one band, so outputs
       saturate. Shadow writes without a commit, a rate commit (the position,
       count and epoch length are kept), a full commit with both bits set, a rate
       commit above 20.0 (status 0x8), a commit with neither bit, a rate commit
       that must not restart a stopped context, then loads of the loading bank and
       two swaps under running streams, and the overrun edge of a still stream.
     - R6, R11, C1, R3
   * - ``+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8``
     - From a random start state, all three resets together at their minimum
       lengths, then each alone at its minimum length in random order under
       traffic, then all three together again, each followed by register and
       stream checks.
     - R4, R5
   * - ``+test=ready +seed=9``
     - Toggling, random (10% to 90%) and stalled ``ready`` on two slices. After a
       300-cycle stall the slice must move a sample in each of the next 100
       cycles. Counting samples on one band, random ``scan_in``.
     - R9
   * - ``+test=lap +seed=10``
     - Streams at real time from power-up until every writer has written 2150
       words, so ring addresses, the lap bit and 13-bit positions all wrap under
       them. A reset of ``clk_core`` alone keeps ``BAND_STATUS`` filled. A stream
       whose taps span sample 8191 and sample 0.
     - R3, R4
   * - ``+test=coef +seed=11``
     - The coefficient run with other branches, fractions and increments.
     - R6, R11, C1
   * - ``+test=adc_reset +seed=12``
     - The ``clk_adc`` reset run at other phases and increments.
     - R4, C3

The review items map to runs as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Runs
   * - R1 band capacity and fairness
     - contention
   * - R2 one sample per cycle at steps 2 and 4
     - single, workload
   * - R3 waiting ahead of the writer, overrun behind it
     - single, contention, coef, lap
   * - R4 ``rst_adc_n`` alone, no stale words
     - adc_reset, resets, lap
   * - R5 no phantom or replayed write across a reset of one side
     - ring_reset, core_reset, resets
   * - R6 reprogramming a stream that issues every cycle
     - coef
   * - R9 credit loops with ``ready`` toggling
     - ready, adc_reset, workload
   * - R11 coefficient load and swap while running
     - coef
   * - C1 a rate commit keeps position, pointer and epoch count
     - coef
   * - C2 a reset of one domain corrupts no register of another
     - ring_reset, core_reset
   * - C3 a restart behind an unfilled ring is an overrun
     - adc_reset
   * - C4 a slice with many lagging streams is not starved
     - contention

The protocol models' counterexamples (Downhaul-RSW protocol models) map onto these
runs: a stop with words in flight (adc_reset), two fences within one fetch and a
commit in the cycle a word returns (coef), a starved queue head (contention), and
one pick per cycle at step 4 (single).

Running
-------

``signoff run signoff/downhaul_rsw.toml --only lock,design,bench`` builds the bench in
Verilator and runs every entry of the plusargs list in ``designs/downhaul_rsw.json``.
The simulator of the team (``tools/``) runs the same files four-state, with the kit's
SRAM models compiled with ``FUNCTIONAL`` defined and behavioural models of the two
kit cells that the wrappers instantiate. The Verilator build takes several minutes,
most of it in the C++ compiler. The bench sends every register access through one
process, which keeps the generated code of the test sequences small.

Results
-------

The twelve runs on the RTL, built with Verilator 5.046, at ``+period_ns=8.5106``:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``+test=workload +seed=1``
     - pass, ``FIGURE slice_samples_per_kcycle 1000``
     - 1.5 s
   * - ``+test=single +seed=2``
     - pass
     - 1.1 s
   * - ``+test=contention +seed=3``
     - fail: the 20 streams got 1.54 words a cycle of the 1.74 they need (88.4%)
     - 1.6 s
   * - ``+test=adc_reset +seed=4``
     - pass
     - 1.0 s
   * - ``+test=ring_reset +seed=5``
     - pass
     - 1.2 s
   * - ``+test=core_reset +seed=6``
     - pass
     - 1.1 s
   * - ``+test=coef +seed=7``
     - pass, the still stream stopped 169 ns after the writer passed the limit
     - 1.4 s
   * - ``+test=resets +seed=8 ...``
     - fail: RTL assertions (``rsw_context`` line 371, ``rsw_fetch_requester``
       line 94 from all ones) fire at the first clock edge, before the reset
     - 0.0 s
   * - ``+test=ready +seed=9``
     - pass
     - 0.5 s
   * - ``+test=lap +seed=10``
     - pass
     - 1.1 s
   * - ``+test=coef +seed=11``
     - pass
     - 1.3 s
   * - ``+test=adc_reset +seed=12``
     - pass
     - 0.7 s

All twelve take about 12.5 seconds. The contention result depends on how the
streams' words fall on the two banks. Over the seeds we tried in the simulator the
band gave between 1.38 and 1.91 words a cycle, and with some of them two streams of
slice 0 overran in the first phase. With the assertions set aside, the
random-start run passes every check of the bench.

Not covered
-----------

* The interface does not state a band's capacity in streams by step. The
  contention run takes it as the two banks' two words per core cycle, so about 23
  streams that read every word (steps up to 4 samples), and runs 20 in its first
  phase.
* The 250 ns bound on how late a still stream may stop after it falls 1009 words
  behind is the bench's own, set from the pointer synchronizer and the ten held
  samples.
* A coefficient write that meets a read of the same bank cannot be made from the
  ring, which is far too slow, and is not tested. An answer that comes late
  (status 0x02 without a reset) is not provoked either.
* ``BAND_ROUTE`` is never changed while a context of the affected slice runs,
  because the interface forbids it.
* Scan shift, the four-state check of control outputs after reset and gate-level
  runs are made by their own scripts and by sign-off.
* Only ``CONTEXTS`` = 6 is run.
