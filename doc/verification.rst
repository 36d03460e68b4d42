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
* A watchdog of 250 us (400 us for the single, ``clk_adc`` reset, coefficient,
  workload and lap runs, 600 us for the contention run).

Every run starts with the three resets high while each clock gives four rising
edges. The two-flop reset synchronizers then load ones from any start state, and
when the resets fall a quarter of a ring cycle after a falling edge of ``clk_ring``,
every reset net inside falls with them. The cells reset on the level, but in
simulation a flop behind a closed clock gate is reset only by that falling edge
(see Gate-level runs below). The outputs are checked only from 1 ns after the resets
fall. The design's own assertions arm after their reset has been low for four core
cycles, so the random state before the first reset does not trip them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Note
   * - ``clk_core``
     - ``+period_ns``, 7.5 to 8.5106 ns
     - appended by sign-off to every run, and a run without it fails
   * - ``clk_adc``
     - 24.4379 ns
     -
   * - ``clk_ring``
     - 40 ns
     -
   * - ``scan_clk``
     - 40 ns
     - toggled in the workload run with ``scan_mode`` at 0, and at the end of the
       ready run with ``scan_mode`` at 1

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
  three ``clk_adc`` cycles and 21 core cycles after it (252 ns at 8.5106 ns,
  231 ns at 7.5 ns).
* A commit that the bench aims within three words of a pointer range edge is
  reported as a bench fault, because the synchronized write pointer lags the
  bench's count by about a word.

A reset of ``clk_core`` keeps the content of both coefficient banks, except the
loading bank when the reset meets a ``COEF_WRITE`` in progress (Downhaul-RSW
interface, Coefficient registers). The bench still takes both banks as unknown after
every such reset and reloads them before it runs a stream, so the content kept
through a reset is not checked. An output that would use a branch the bench never
loaded is reported as a bench fault.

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
       any slice misses a cycle or any context gives less than its due count in
       the window (Revision C bench). Toggles ``scan_clk``.
     - R2, R9
   * - ``+test=single +seed=2``
     - One stream alone per slice at steps 4.0, 2.0 and 3.75, each of which must
       move a sample in every one of 300 cycles after warm-up. Then a step-20
       stream that catches up and waits, one placed 3 words ahead of the writer,
       one 9 words ahead (overrun), an increment above 20.0 and a disabled
       context. Streams of whole-word steps (12 and 16 samples) from sample 0 of a
       word, which skip words on every output, in contexts 2, 4 and 5. A rate
       commit above 20.0 on a running stream, a full commit above 20.0 that stops
       one, a stream 9 words ahead in another context, a shadow band change without
       a commit under a running stream, and two later full commits that restart its
       epoch count. Before them, the register-ring cases: foreign frames, long frames,
       unknown commands (0x03), frames that end before byte 8 or between bytes 8
       and 18, unmapped and read-only addresses, and random values through the
       shadow and staging registers.
     - R2, R3
   * - ``+test=contention +seed=3``
     - All four slices on L1/E1. Slice 0 carries six streams 960 words behind,
       and slices 1 to 3 the rest of the band's planned 1.75 words a cycle, 400
       words behind: 14 streams and 1.74 words a cycle at real time at 8.5106 ns,
       16 streams and 1.69 at 7.5 ns. Over 3000 cycles the streams must together
       advance at least 97% as far as the writer, each stream of slice 0 at least
       90% of the pace of the writer or of the other slices' streams, whichever is
       less, each stream of the other slices at least 90% of the writer's pace, and
       none may overrun. Every free context but one then takes the band to 23
       streams, past the planned capacity, after which every pool stalls for 600
       cycles and a stream started 995 words behind in a stalled slice must overrun. Last, on L1/E1 and then on L2, streams that
       lean on one bank (below the table) must give slice 0 its floor of words.
     - R1, R3, C4
   * - ``+test=adc_reset +seed=4``
     - ``rst_adc_n`` alone at its minimum length under traffic on all bands with
       random and toggling ``ready``, three streams per slice. Every stream stops
       with status 0x4 and moves at most fourteen more samples. ``BAND_STATUS``
       shows the reset, keeps it through writes of ones to ``ID`` and to unmapped
       top addresses, and clears on a write of ones. A context restarted 100 words behind the writer just after
       the reset must overrun. Streams restarted at sample 0 check the first
       sample after the reset, and a commit made during a long second reset must
       stop with status 0x4. Last, five rate commits above 20.0 to slice 1,
       context 5, aimed from two core cycles before a ``clk_adc`` reset to two
       after it (below the table).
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
       the transfer. Then 26 reads of ``ID`` and ``SLICE_INFO`` whose byte 8 arrives from two
       core cycles before the release to 23 after it, one core cycle apart. The
       rule for both sweeps is given below the table. A stream started
       afterwards checks that the writers ran on.
     - R5, C2
   * - ``+test=coef +seed=7``
     - All 64 branches loaded and extreme samples on one band, so outputs
       saturate. Shadow writes without a commit, a rate commit (the position,
       count and epoch length are kept), a full commit with both bits set, a rate
       commit above 20.0 (status 0x8), a commit with neither bit, a rate commit
       that must not restart a stopped context, then loads of the loading bank and
       two swaps under running streams, and the overrun edges of three still
       streams in three slices, two of them in context 2 and placed on word
       phases 1 and 2 of four.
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
       cycles. Counting samples on one band, random ``scan_in``. Then every pool
       holds samples of a stream that a ``clk_adc`` reset stopped, and
       ``scan_mode`` is raised for 30 ``scan_clk`` cycles with ``scan_en`` and
       the resets high: every pool must empty on ``scan_clk``, and ``BAND_STATUS``
       must show no band reset afterwards.
     - R9
   * - ``+test=lap +seed=10``
     - Streams at real time from power-up until every writer has written 2150
       words, so ring addresses, the lap bit and 13-bit positions all wrap under
       them. A reset of ``clk_core`` alone keeps ``BAND_STATUS`` filled. A stream
       whose taps span sample 8191 and sample 0. Last, a rotation phase: every pool
       stalls while six contexts per slice are committed on the slice's own band
       450 words behind at steps of 2 to 2.5, each slice in its own order, and once
       the pools are ready every context must get its due count in a 2000-cycle
       window, in which all of them lag.
     - R3, R4, R1
   * - ``+test=coef +seed=11``
     - The coefficient run with other branches, fractions and increments.
     - R6, R11, C1
   * - ``+test=adc_reset +seed=12``
     - The ``clk_adc`` reset run at other phases and increments.
     - R4, C3

The core reset sweeps judge an access by the time its byte 8 arrives at the node:

.. list-table::
   :header-rows: 1

   * - Byte 8 arrives
     - Write must
     - Read must
   * - before the reset is asserted
     - leave the register at its reset value
     -
   * - while ``rst_core_n`` is low
     - answer 0x02 and change nothing
     - answer 0x02
   * - within four ``clk_ring`` cycles after the release
     - answer 0x02 and change nothing, or answer 0x01 and land
     - answer 0x02, or 0x01 with the value
   * - later
     - answer 0x01 and land
     - answer 0x01 with the value

A read that answers anything but 0x01 must pass bytes 15 to 18 unchanged, which the
ring host checks for every access.

The leaning streams of the contention run have a step of 16 samples and start inside
a word, so each output reads three words out of every four, two of them on the bank of
its first word. Slice 0 carries six streams that lean on bank 0, and slices 1 to 3
carry two streams each that lean on bank 1, all 920 to 960 words behind the writer.
Heads then wait at bank 1 with bank-0 words queued behind them. We derive the floor
from the alternate rule. While slice 0's head waits at either bank, bank 0 serves
slice 0 unless it serves another slice in that cycle, and the other slices read one
bank-0 word per output. Over the 3000-cycle window, three words per slice 0 output
plus the outputs of slices 1 to 3 must therefore reach 3000.

The rate commits of the ``clk_adc`` reset run use the depths of two paths. A write
and the band loss each reach a context through a two-flop synchronizer and three
registers. A commit whose byte 8 arrives in the core cycle in which ``rst_adc_n``
falls therefore lands in the first cycle that shows the band down. The bench aims the
reset at the middle of a core cycle, between two core cycles before and two after
the one that holds byte 8, and keeps both events at least 0.5 ns from a core edge. It
then finds the two cycles from the core edges that it saw. A commit that lands in or
before that first cycle stops a running context, so the status must be 0x8. A later
commit finds the context already stopped by the band, so bits 0 to 2 must read 0x4.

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

The twelve runs on the RTL, built with Verilator 5.046, at ``+period_ns=8.5106``
(sign-off run ``build/signoff/edge-bench-top``, with the contention and ``clk_adc``
reset rows from the sign-off run ``build/signoff/cm-top-3`` that added the leaning streams and the
aimed rate commits):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``+test=workload +seed=1``
     - pass, ``FIGURE slice_samples_per_kcycle 1000``
     - 1.2 s
   * - ``+test=single +seed=2``
     - pass
     - 2.9 s
   * - ``+test=contention +seed=3``
     - pass, the 20 streams advanced 1.99 words a cycle, 1.74 needed. Leaning
       streams on L1/E1: slice 0 read 2250 words and the others had 1125 bank-0
       words (floor 3000, 3375 reached), 1.88 words a cycle in all. On L2: 2106
       and 1029 (3135), 1.73 words a cycle
     - 2.1 s
   * - ``+test=adc_reset +seed=4``
     - pass, one rate commit in each of the five core cycles from two before the
       reset to two after it
     - 1.1 s
   * - ``+test=ring_reset +seed=5``
     - pass
     - 1.0 s
   * - ``+test=core_reset +seed=6``
     - pass, the reads answered 0x02 up to 102.1 ns after the release and 0x01 from
       110.6 ns
     - 1.6 s
   * - ``+test=coef +seed=7``
     - pass, the still streams stopped 170 to 176 ns after the writer passed the
       limit
     - 2.1 s
   * - ``+test=resets +seed=8 ...``
     - pass
     - 1.2 s
   * - ``+test=ready +seed=9``
     - pass
     - 1.1 s
   * - ``+test=lap +seed=10``
     - pass
     - 1.3 s
   * - ``+test=coef +seed=11``
     - pass, the still streams stopped 169 to 175 ns after the writer passed the
       limit
     - 2.9 s
   * - ``+test=adc_reset +seed=12``
     - pass, as for seed 4
     - 1.0 s

All twelve take 16 to 21 seconds, depending on the load of the machine. The sign-off
run ``build/signoff/cm-top-3`` measured 15.3 s for the twelve in all. The slice's
configuration runs the same list with the slices in place and passes as well
(``build/signoff/edge-bench-slice``).

Gate-level runs
~~~~~~~~~~~~~~~

Sign-off runs the twelve runs on the synthesized and the final netlist, each from
three random start states and from all ones. At the top the slices are simulated
from their RTL. Before the resets were held high for four edges of every clock at
the start, 22 of the top's 24 items failed. A reset synchronizer that started low
never gave its reset net a falling edge, so flops behind closed clock gates kept
their random start values, and reads such as ``read 1003 gave c6e42ee6, expected
00000000`` followed. The same failure showed on the RTL from a random start
(``+test=single +seed=2 +verilator+rand+reset+2 +verilator+seed+1``).

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
     - Sign-off run
   * - ``downhaul_rsw``
     - 2 of 24 (``build/signoff/gate-downhaul_rsw-1``)
     - 24 of 24
     - ``build/signoff/edge-gate-top``
   * - ``rsw_slice``
     - 24 of 24 (``build/signoff/gate-rsw_slice-1``)
     - 24 of 24
     - ``build/signoff/edge-gate-slice``

Coverage
--------

Sign-off's coverage check runs the twelve runs on the RTL and counts lines and
branches over all of them, each module once. Both levels reach every line and
every branch, so no exclusion is needed.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Sign-off run
   * - ``downhaul_rsw``
     - 807 of 807 (100%)
     - 306 of 306 (100%)
     - ``build/signoff/edge-cm-top``
   * - ``rsw_slice``
     - 460 of 460 (100%)
     - 174 of 174 (100%)
     - ``build/signoff/edge-cm-slice``

Before the scan-mode step was added to the ``ready`` run, the scan-mode arm of the
reset synchronizer's output select was the one branch left (99.7% and 99.4%).

Mutants
-------

The bars are 26 of 30 mutants drawn over all modules and 14 of 20 drawn in the
control logic.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Sign-off run
   * - ``downhaul_rsw``, first run
     - 22 of 30
     - 12 of 20
     - ``build/signoff/mut-downhaul_rsw-1``
   * - ``downhaul_rsw``, second run
     - 26 of 30
     - 18 of 20
     - ``build/signoff/mut-downhaul_rsw-2``
   * - ``downhaul_rsw``, before the leaning streams and aimed rate commits
     - 26 of 30
     - 17 of 20
     - ``build/signoff/edge-cm-top``, ``build/signoff/edge-mut-top-2``
   * - ``downhaul_rsw``
     - 28 of 30
     - 18 of 20
     - ``build/signoff/cm-top-3``
   * - ``downhaul_rsw``, recorded sign-off (``runs/downhaul_rsw_signoff``)
     - 28 of 30
     - 18 of 20
     - ``build/signoff/downhaul_rsw``
   * - ``rsw_slice``, first run
     - 24 of 30
     - 20 of 20
     - ``build/signoff/mut-rsw_slice-1``
   * - ``rsw_slice``
     - 28 of 30
     - 20 of 20
     - ``build/signoff/edge-cm-slice``
   * - ``rsw_slice``, recorded sign-off (``runs/rsw_slice_signoff``)
     - 28 of 30
     - 20 of 20
     - ``build/signoff/rsw_slice``

Control mutant 99 of the top was proved to change no output in the second run. In
the later runs its proof ran out of time on a larger cone and it stands as a
survivor, with the same bench result as before. Run ``build/signoff/cm-top-3`` also reached 807 of 807
lines and 306 of 306 branches of the top.

The survivors of the first runs showed these gaps, each closed by the run named:

* Skipping streams, which need a whole-word step from sample 0 of a word, ran in
  few contexts. Streams of steps 12 and 16 now run in contexts 2, 4 and 5 (single).
* Rate and full commits above 20.0, a commit 9 words ahead and a shadow band
  change without a commit were each made in one context only. They are now also
  made in the contexts that the mutants named (single).
* A second full commit of a running stream with an epoch length above 1 was never
  made (single).
* Context 4 did not run across a ``clk_adc`` reset (adc_reset), and no write to
  another top register was made while ``BAND_STATUS`` showed a reset (adc_reset).
* The overrun edge was measured on one stream at a random word phase. Two more
  still streams start on word phases 1 and 2, where a wrong bit 1 of the pointer
  moves the edge two words early (coef).
* A context of slice 1 that stopped moving went unseen, because the contention run
  checked only slice 0's streams each and the others in sum. Each stream of the
  other slices must now keep 90% of the writer's pace (contention).
* The picker's rotation was not checked. Each context of the workload must give its
  due count in the measured window, at first half of an equal share and since
  revision C's bench the smaller of that and its real-time count (workload).
* ``scan_mode`` was never raised, so a clock multiplexer or reset bypass stuck in
  scan mode went unseen (ready).
* No run left a bank idle while words for it waited behind heads at the other bank,
  so a lost alternate at L2 bank 0 (mutant 3) or at L1/E1 bank 0 (mutant 12) went
  unseen. The leaning streams catch both. With the first, bank 2 returns a word
  that no request was granted to slice 0, whose outputs on L2 then go wrong. The
  second, which removes slice 0's alternate at bank 0, leaves slice 0 1710 words
  against a floor of 1824 (contention).
* A rate commit above 20.0 never landed in the cycle in which its context first saw
  the band down, where a band-reset bit set by the commit (mutant 104) gives 0xC in
  place of 0x8. The aimed rate commits catch it in both ``clk_adc`` reset runs.

The survivors of the last runs, and why no test within the limits catches them:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Reason
   * - ``downhaul_rsw`` 4
     - ``rsw_context.sv`` line 175, the band of slice 3, context 2 is not reset
     - Before its first full commit the band is read only as the live flag at that
       commit. All four bands go live and down together, since one ``rst_adc_n``
       drives four identical pointer synchronizers, so any band gives the same flag.
   * - ``downhaul_rsw`` 11
     - ``rsw_wptr_sync.sv`` line 68, L5/E5a may show filled before live
     - This happens only in the two cycles after a ``clk_core`` reset alone, while
       no context runs and every access answers 0x02.
   * - ``downhaul_rsw`` 90 (control)
     - ``rsw_sync.sv`` line 13, the acknowledge synchronizer inverts its first stage
     - The ring half sees one extra acknowledge as it leaves its clear. Only an
       access that starts in that ring cycle can take it, and its own access still
       completes before bytes 15 to 18 leave, so status and value are the same.
   * - ``downhaul_rsw`` 99 (control)
     - ``rsw_context.sv`` line 110, slice 2, context 3 takes the live flag of band 0
       or 1 for band 2 or 3
     - As for mutant 4.
   * - ``rsw_slice`` 7
     - ``rsw_fetch_requester.sv`` line 61, urgency bit 2 is set on the requests of
       contexts 1 to 5 and inverted on those of context 0
     - The urgency only orders queue heads that have not yet lost a grant, because
       a head that has lost goes first. The capacity and fairness checks of the
       contention run hold either way, and no port shows the grant order.
   * - ``rsw_slice`` 22
     - ``rsw_context.sv`` line 110, context 4 takes the live flag of band 2 or 3
       for band 0 or 1
     - In place in the top all four bands go live and down together, as for
       mutant 4 above.

Not covered
-----------

* The interface does not state a band's capacity in streams by step. The
  contention run takes the plan's 1.75 words a cycle, and runs in its first phase
  as many streams that read every word (steps up to 4 samples) as fit in it at the
  run's period.
* The bound of three ``clk_adc`` cycles and 21 core cycles on how late a still
  stream may stop after it falls 1009 words behind is the bench's own, set from the
  writer's publish, the pointer synchronizer and the ten held samples.
* A coefficient write that meets a read of the same bank cannot be made from the
  ring, which is far too slow, and is not tested. An answer that comes late
  (status 0x02 without a reset) is not provoked either.
* ``BAND_ROUTE`` is never changed while a context of the affected slice runs,
  because the interface forbids it.
* Where the write sweep asserts the reset before the frame starts, the frame
  starts on a whole ring cycle, so byte 8 of those writes arrives 130, 170 or
  210 ns after the release (seed 6), and those aimed later reach at most 87 ns. No write
  lands between 87 and 130 ns, where the answer changes from 0x02 to 0x01. The read
  sweep covers that span one core cycle apart.
* ``scan_mode`` is raised once, for 30 cycles with ``scan_en`` at 0, and only
  the emptying of the pool FIFOs and the band status are checked. Scan shift,
  the four-state check of control outputs after reset and gate-level
  runs are made by their own scripts and by sign-off.
* The aimed rate commits of the ``clk_adc`` reset run rest on the write and the
  band loss having paths of the same depth to the context.
* Only ``CONTEXTS`` = 6 is run.

Release 1.1
-----------

Release 1.1 adds the ``BAND_WPTR`` registers as an ECO, and its model and bench are
part of ``eco/downhaul_rsw_eco1.patch``. The model reads ``ID`` as 0x52535702 and
knows the new registers and fields, and the band record can count the words written
up to any time. Sign-off's configuration ``signoff/downhaul_rsw_eco1.toml`` runs the
patched bench on the patched RTL and on the ECO's netlists. Its list is release 1.0's
with ``+test=adc_reset +seed=12`` replaced by ``+test=wptr +seed=13``, because
sign-off allows twelve runs. Seed 12 still passes on the patched RTL
(``build/signoff/eco1-bench-1``), and seed 4 runs the same test.

The ``wptr`` run checks, in this order:

* ``ID`` reads 0x52535702. A ``clk_adc`` reset first sets every band's reset flag.
  Writes of all ones to ``ID``, to the four ``BAND_WPTR`` registers and to the
  unmapped addresses 0x0003, 0x0008, 0x000C, 0x000F, 0x0014, 0x0104, 0x0804 and
  0x0F04 change nothing: ``BAND_STATUS`` still shows every flag, ``BAND_ROUTE`` keeps
  its reset value, and every unmapped address reads 0.
* 56 reads of ``BAND_WPTR``, each across its own minimum ``clk_adc`` reset, with
  byte 8 one core cycle apart from three core cycles before the fall to eight after
  it, and from three before the release to 40 after it.
* Streams on every band, and reads of random bands at random phases while the rings
  fill (``filled`` either side of 1008 words) and while the pointers wrap.
* Each slice starts three contexts behind the pointer that it reads from the
  context's band, at 0 to 3, 100 to 949 and 970 words, by the procedure of the
  integration notes. The last lands at most 990 words behind the writer. Each
  context must run without overrun and give exactly the model's samples.
* 26 reads with byte 8 from two core cycles before the release of a minimum
  ``rst_core_n`` to 23 after it, on filled bands, reads sent from the first to the
  fifth ring cycle after a minimum ``rst_ring_n``, and reads from the fifth core edge
  after a ``clk_adc`` reset of filled bands, which must give 0 in every field.
* The host procedure with a minimum ``rst_adc_n`` pulse at five points between the
  pointer read and the commit, from just after the read's byte 8 to the band being
  down at the commit. Step 5 must find the reset flag set each time. At the first
  point the context still runs, with status 0x1, on words written after the reset.
  The repeated procedure must then give status 0x1 with the flag clear, and exact
  outputs without overrun.
* A filled band runs up to the wrap of its pointer, and ``rst_core_n`` is released in
  the word time after the writer publishes 0. Reads from then on must give a valid
  pointer, ``live`` and ``filled`` at 0 while it is 0, and both at 1 from the word
  after the first non-zero one, and from 26 core cycles after the release.

A pointer read is judged by the time its byte 8 reaches the node. The load edge lies
at most 68 ns after it (Downhaul-RSW plan, Configuration bridge and register ring), and the pointer was
sampled five to six core cycles before that edge. The bench takes the writer to
publish a word one to three ``clk_adc`` cycles after the edge that takes its last
sample. A read must give a word count that the writer reached in that window. All
reads of a run must also fit one load offset within the two core cycles of sampling.
Seed 13 gives -69.5 to -50.7 ns against an allowed -124.3 to -16.0 ns, so a pointer
one word off leaves the range. A pointer one or two words off, a stale or frozen
value, a moved ``live`` bit, ``filled`` stuck at 0 and ``live`` stuck at 1, each
applied to the values read back, failed the run. A copy of the RTL whose top
registers decoded only address bits [3:0] failed it at the unmapped reads.

.. list-table::
   :header-rows: 1

   * - Check of ``downhaul_rsw_eco1``
     - Result
     - Sign-off run
   * - bench, twelve runs on the RTL
     - pass; ``wptr`` 4.1 s, 141 pointer reads fit a load offset from -69.5 to
       -50.7 ns
     - ``build/signoff/eco1-bench-r1``
   * - coverage, lines and branches
     - 811 of 811, 310 of 310 (100%)
     - ``build/signoff/eco1-mut-1``
   * - mutants, all modules and control logic
     - 28 of 30 and 19 of 20; survivors 4, 11 and 90 as in release 1.0, mutant 99
       proved equivalent, none drawn in the new read logic
     - ``build/signoff/eco1-mut-1``

Not covered in release 1.1:

* All four writers share ``clk_adc`` and ``rst_adc_n``, so their pointers and flags
  are always equal, and a register that returned another band's fields cannot be
  told apart at the ports. The band selection rests on sign-off's equivalence of the
  ECO's netlist with the patched RTL.
* The publish delay of one to three ``clk_adc`` cycles and the 68 ns load bound are
  the bench's figures, taken from the plan. An offset of the load edge by one or two
  core cycles within that bound is not seen. A second mutant draw (``--seed 2``,
  ``build/signoff/eco1-mut-2``, not the sign-off draw) left two survivors in
  ``rsw_top_regs.sv`` line 35 (``read_access`` and ``!cfg_write`` stuck at 1) that
  only move that edge, and gave 21 of 30 and 14 of 20 in all, most survivors in
  release 1.0 logic.
* In the core reset at a pointer wrap, the first access that the bridge carried out
  already read pointer 1 with both flags at 1, so the branch of the check for
  pointer 0 was not reached, and neither it nor the reset-flag check of the host
  procedure was seen to fail on a faulty design.
* A read sent in the first or second ring cycle after ``rst_ring_n`` rises is dropped
  while the node's reset synchronizer holds, and from the third it is answered.

Release 1.2
-----------

Release 1.2 changes no RTL and no bench. Sign-off's configuration of ECO 2 runs
release 1.1's bench, coverage and mutants on the patched RTL again, and the gate
simulations on ECO 2's netlist. Capture mode is covered by the project's own scripts.

The scan capture simulation (``make check-scan-capture-rsw_slice`` and
``check-scan-capture-downhaul_rsw``) runs the final netlists with the kit's cells as
written from Liberty. ``scripts/scan_flops.py`` lists every scan flop of the netlists,
those of the four slice copies included, and traces each chain from ``scan_out`` back
to ``scan_in`` through buffers, inverters, lockup latches and the slice pins. The
bench holds the functional clocks low and the resets high and drives the functional
inputs with fixed patterns. It loads every chain with a pseudo-random pattern and
checks that every flop holds its bit, takes one ``scan_clk`` edge with ``scan_en``
low, and unloads. Each flop must then hold its D input from before the edge if its
clock pin rose, or its old value if its clock gate stayed closed, and the unload
must give every captured bit in chain order.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops checked
     - Clocked
     - Held by their clock gates
     - Unknown D captured
     - Wrong
   * - ``rsw_slice``
     - 4,190 of 4,190
     - 1,693
     - 2,497
     - 64
     - 0
   * - ``downhaul_rsw`` (release 1.2)
     - 19,014 of 19,014
     - 8,489
     - 10,525
     - 39
     - 0

The unknown values come from the SRAMs, which are not in the chains and hold no
written data in the run. In the slice all 64 are the coefficient register behind the
coefficient banks (``u_coef.s2_coefficients``). At the top the check prints the first
ten by name, which are bits of one bank channel's DOUT capture register
(``u_crossbar.g_capture[6].data_held``). The other 29 were not listed. The same capture edge taken with ``scan_en`` high, so that every
flop loads its scan input, fails it with 2,075 flops wrong in the slice
(``make test-check-scan-capture``).

Not covered in release 1.2:

* The capture check uses one pattern and one capture edge, and no ATPG pattern set.
  It shows that the chains load and unload through a capture and that every flop
  captures its D input, not the fault coverage of any pattern set.
* The simulation has no delays, so capture-mode races are left to the timing checks
  (sign-off's capture mode at both levels, flat timing in three modes).
* Collisions of a port A write and a port B read of one ring-bank address in the
  capture edge are not simulated (Downhaul-RSW plan, Test modes).

Release 2.0
-----------

Revision B changes no RTL and no bench. The slice's sign-off configuration runs the
slice's bench, coverage and mutants as before, and the top's runs release 1.1's
bench, coverage and mutants on the patched RTL, with the gate simulations on both
revision B netlists. The spare cells add no function: equivalence holds them out of
the compared logic, their outputs are open and their inputs tied, and the scan
checks leave them out and say how many.

Our own checks on revision B's layouts (``make own-checks-revb``) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - ``rsw_slice_revb``
     - ``downhaul_rsw_revb``
   * - Scan shift
     - 2 chains, 192 bits, 0 wrong
     - 10 chains, 960 bits, 0 wrong
   * - Scan capture, flops checked, clocked, held, unknown D, wrong
     - 4,190, 1,693, 2,497, 64, 0
     - 19,014, 8,365, 10,649, 7, 0
   * - Spare flip-flops left out of the chains and the capture check
     - 50
     - 94 of the top, and the slices' 200
   * - Unknown control outputs after reset (RTL, synthesized and final netlists)
     - not run at this level
     - pass

The spare-distance check (``scripts/spare_distance.py``) lists every group and
fails when a logic cell has no free, whole group within reach. It was seen to fail
on three bad inputs made from the slice's final DEF by ``make test-check-spares``:
the group nearest to the worst cell removed (814 cells beyond the reach), one
flip-flop removed (the group is incomplete), and one input moved from its tie net to
a logic net (the group is used, and the reach fails).

Not covered in release 2.0: the spare cells are not simulated as a fix would use
them, and the limits of release 1.2's capture check stand.

Release 2.1
-----------

Revision B1 limits each pool sample to -127 and sets ``ID`` to 0x52535703. The
patched copy (``eco/revb1.patch`` after ECO 1's) holds the RTL change and the
bench's: the model and bench take the version of the design under test from
``+version=N`` (2 without it, since the copy's bench was release 1.1's), expect an
``ID`` of 0x52535700 plus the version, and limit samples to -127 from version 3 on.
Both revision B1 configurations pass ``+version=3`` in every run.

The ``limits`` run takes the place of the repeated ``coef`` run (seed 11) in both
configurations, so the twelve runs stay twelve. It drives each band with one
constant byte and loads sixteen branches whose tap sums give, on I and on Q of every
slice, a sum far below the limit, rounded values of exactly -128 and -127, the sum
nearest -127 that still rounds to -128, and 127 (Downhaul-RSW plan, Revision B1,
Limit cases in the testbench). It requires at least 32 outputs of each context and
both limits on I and Q of every slice, and reads ``ID`` before and after.

We ran the bench on three copies of the RTL:

* revision B1's with ``+version=3``: every run passes;
* release 1.1's with ``+version=3``: 12 of 13 runs fail (``ID`` 0x52535702, or an
  output of -128), only ``ring_reset`` passes;
* release 1.1's with ``+version=2`` and with no plusarg: every run passes.

Each configuration has twelve faults of the change (``[[fault]]``, planted by a
``sed`` on the patched copy): the limit put back to -128 with ``ID`` 0x03 kept,
``ID`` put back to 0x02 with the limit kept, a wrong ``ID`` bit (0x07), the fix left
out on I or on Q alone, bit 0 of I's fix stuck at 0 or at 1, I's or Q's compare
inverted, I's compare against ``0111111``, Q's against ``1000001``, and Q's bit 0
stuck at 1. Sign-off's ``faults`` check saw each fail the bench at both levels.
Eight more slips (other wrong constants, and each compare fed from the other
side) failed a trial run of the bench as well and are not listed.

Sign-off on revision B1 (``make signoff``): ``bench`` and ``gatesim`` pass at both
levels on the RTL, the resynthesized netlist and the routed netlist, in which the
spare cells carry the fix. Coverage of lines and branches is 100% at both levels.
Mutants: slice 28 of 30 and 20 of 20, top 28 of 30 and 19 of 20, with revision B's
survivors (slice 7 and 22, top 4, 11 and 90). Equivalence holds between the
routed netlists and the patched RTL as synthesized, register by register.

Our own checks on revision B1's layouts (``make own-checks-revb1``) gave the same
scan shift and capture results as revision B (192 and 960 bits, 4,190 and 19,014
flops, none wrong) and no unknown control output. The spare check lists every
rewired spare with the net that it drives, and fails on a half-connected one: it was
seen to fail on three copies of revision B's slice DEF made by ``make
test-check-spares-used`` (an open input, an output without a load while an input is
on a logic net, an input on a net that nothing drives), and to pass on a consistent
rewiring. The mask list (``scripts/mask_list.py``) was seen to name Metal2 alone on a
copy of the slice's GDS with one Metal2 shape moved 2 um (``make test-mask-list``).

Not covered in release 2.1: the fix's gates are not simulated apart from the
netlist, and the ``limits`` run was tried on the project's simulator and on
sign-off's simulator with twelve extra seeds, not more.

Revision C bench
----------------

The first part of revision C ran revision B1's RTL with ``clk_core`` at 7.5 ns
(133.3 MHz), and its RTL change follows in Revision C output stage. The bench takes
the period from ``+period_ns`` and holds at any period from 7.5 to 8.5106 ns.
Every release's copy reads the changed bench through the existing patches, whose
line numbers and one context line were refreshed, with no change to what they add
or remove.

The failing run
~~~~~~~~~~~~~~~

With ``period_ns`` at 7.5 in revision B1's design description, the workload run
failed on revision B1's RTL:

.. code-block:: text

   ERROR 168575.1 ns: slice 0 context 0 gave 163 of 2000 samples in the measured window
   ERROR 168575.1 ns: slice 2 context 2 gave 165 of 2000 samples in the measured window

With seeds 1 to 30 the old bench failed the workload run on 22 seeds at 7.5 ns and
on none at 7.6923 or 8.5106 ns (scratch runs ``bench-work/logs/old-seeds-PERIOD``,
beside the build folder). A probe that printed each context's count, step and
distance to its writer at the end of the window gave, for seed 1 at 7.5 ns (scratch
log ``bench-work/wl-probe-7.5.log``):

.. list-table::
   :header-rows: 1

   * - Slice, context
     - Step
     - Samples in the window
     - Words behind the writer at the end
   * - 0, 0
     - 3.75
     - 163
     - 4
   * - 2, 2
     - 3.75
     - 165
     - 3
   * - 1, 0
     - 3.50
     - 175
     - 4
   * - 0, 1
     - 3.00
     - 204
     - 4
   * - 0, 2
     - 2.00
     - 409
     - 200

The writer completed 153 words in the 2000 cycles of 7.5 ns (15.0 us), so a context
that follows it at step 3.75 can give only 612 / 3.75 = 163 samples. The contexts are
committed one ring frame after another over about 40 us, so the first of them reach
their writers before the window opens and then run at their real-time rate. Half of
an equal share, 2000 / 12 = 166.7 samples, is more than that rate for steps above
3.68 at 7.5 ns and above 3.78 at 7.6923 ns. At 8.5106 ns the writer completes 174
words in the window, and a context at step 4 still gives 174. The bound was
therefore the bench's own, and the design met the service that the plan's fairness
rule gives.

The due count
~~~~~~~~~~~~~

The Downhaul-RSW interface, Resampling, now states that service: each running
context receives at least the smaller of half an equal share and its real-time
count. The workload run derives its check from it:

* Half of an equal share is ``floor(W / (2 N))`` for a window of W = 2000 cycles
  and N = 6 running contexts, so 166 samples.
* The real-time count is ``floor(4 (w - 6) / s)`` for a step of s samples, where w
  is the number of words that the bench records from the writer between the two
  counts. Six words are left out because a context at its writer may trail it by
  that much, as the owed-output check also allows, and any run of ``4 (w - 6)``
  samples holds at least that many output positions.
* One sample is allowed for the window's edges.

A context is due ``min(166, floor(4 (w - 6) / s)) - 1`` samples. At 8.5106 ns w is
174, the real-time count of every step up to 4 is at least 168, and every context
is due 165 samples, two fewer than the 167 that the old check asked for. At 7.5 ns
w is 153 and a context at step 3.75 is due 155. The run prints the context that
came closest to its count. The stimulus is unchanged, so the activity and power of
every release stay as recorded, and the workload log at 8.5106 ns is the same as
before apart from that line.

Contention loads
~~~~~~~~~~~~~~~~

A stream of step 4 or less reads every word, so at real time it needs the writer's
10.23 Mword/s, or ``p / 97.75`` words a core cycle at a period of p ns. The first
phase runs ``floor(1.75 / (p / 97.75))`` streams, the plan's capacity rule, six in
slice 0 and the rest spread over slices 1 to 3. The second phase fills every free
context but context 5 of slice 2, which is kept for the stalled start.

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - First phase, slices 0 to 3
     - Real time needs (words a cycle)
     - The 97% check asks for
     - Second phase
     - Real time needs
   * - 8.5106
     - 20 (6, 5, 5, 4)
     - 1.74
     - 1.69
     - 23
     - 2.00
   * - 7.6923
     - 22 (6, 6, 5, 5)
     - 1.73
     - 1.68
     - 23
     - 1.81
   * - 7.5
     - 22 (6, 6, 5, 5)
     - 1.69
     - 1.64
     - 23
     - 1.76

At 8.5106 ns the loads, positions and commits are the same as before and in the
same order, and the contention log differs only by a line that gives the second
phase's need. At 7.5 ns the old load of 20 streams needed 1.54 words a cycle
(scratch log ``bench-work/logs/orig-7.5``), so its 97% check asked for 1.49, less
than the 1.54 words a cycle that heads alone gave at 8.5106 ns (Downhaul-RSW plan,
Stream capacity and fairness). The second phase passes the planned capacity at every
period, but at 7.5 ns it stays under the banks' 2 words a cycle, since 24 contexts at
real time need at most 1.84. The stalled start that must overrun does not depend on
it. The floor of the leaning streams is counted in cycles from the alternate rule,
and it needs no change.

Other figures
~~~~~~~~~~~~~

We searched the other runs for figures that were set for 117.5 MHz:

* The core period had a default of 8.5106 ns. A run without ``+period_ns`` now fails.
* The still streams of the ``coef`` runs had to stop within 250 ns of the writer
  passing the read limit. The bound is now three ``clk_adc`` cycles and 21 core
  cycles, which gives 252 ns at 8.5106 ns and 231 ns at 7.5 ns. The streams stopped
  157 to 161 ns after the limit at 7.5 ns and 170 to 176 ns at 8.5106 ns, and a stop
  one word late (97.75 ns) leaves the bound at both periods.
* The ``wptr`` run takes the bridge's load edge to lie at most 68 ns after byte 8,
  which is eight core cycles at 8.5106 ns (Downhaul-RSW plan, Configuration bridge
  and register ring). The figure is in the patch of ECO 1, whose content stays as
  it is. At 7.5 ns it allows one core cycle more than the plan's eight, so the
  check is looser there and still holds (341 reads fit a load offset of -64.6 to
  -54.0 ns).
* The watchdogs are in ns and the runs are shorter at 7.5 ns, the longest being
  ``wptr`` at 641 us of 800 us and ``contention`` at 386 us of 600 us.
* The minimum reset lengths come from ``clk_ring`` and ``clk_adc``, the reset
  and commit sweeps step by the core period, and the placements in words (700, 960,
  400, 995 and 920 to 960 words behind) keep to the read limit at both ends of the
  range. The 995-word start in a stalled slice overruns at 7.5 ns as at 8.5106 ns.

What it still catches
~~~~~~~~~~~~~~~~~~~~~

We planted each fault by one edit of a copy of revision B1's patched RTL and ran the
twelve runs of revision B1's list at both ends of the range (scratch runs
``bench-work/logs/NAME-PERIOD``).

.. list-table::
   :header-rows: 1

   * - Fault
     - Edit
     - 7.5 ns
     - 8.5106 ns
   * - ``picker_lowest_first``
     - the picker's round robin always takes the lowest ready context
       (``rsw_round_robin.sv``)
     - workload, contention and wptr fail; slice 0 context 5 gave 0 samples,
       165 due
     - the same runs fail; slice 0 context 4 gave 0 samples, 165 due
   * - ``alternate_lost_l2_bank0``
     - no queue offers its alternate at bank 2, L2 bank 0 (``rsw_bank_arbiter.sv``)
     - contention fails; on L2 slice 0 read 2097 words and bank 0 served the
       others 851 times, 2948 against 3000
     - contention fails; 1896 and 1021, 2917
   * - ``alternate_lost_l1_bank0_slice0``
     - slice 0 offers no alternate at bank 0, L1/E1 bank 0
       (``rsw_bank_arbiter.sv``)
     - contention fails; on L1/E1 1800 and 1032, 2832
     - contention fails; 1728 and 1167, 2895
   * - ``alternate_none``
     - no queue offers an alternate (``rsw_bank_arbiter.sv``)
     - contention fails at both leaning phases (2601 and 2778)
     - contention fails at both leaning phases (2913 and 2786)
   * - ``read_limit_1009``
     - the read limit one word late (``rsw_ring_range.sv``)
     - coef fails; the still streams stopped 254.5 to 258.6 ns after the limit,
       230.8 ns allowed
     - coef fails; 267.5 to 272.2 ns, 252.0 ns allowed
   * - mutants 3 and 12 of revision B1's top, through sign-off's mutated bench
     - as drawn (Mutants, above)
     - contention fails for both; with mutant 3 slice 0's outputs on L2 go wrong,
       with mutant 12 slice 0 read 1872 words on L1/E1, 2917 against 3000
     - contention fails for both; mutant 12 as recorded, 1710 words and 2886

Heads alone gave 1.74 words a cycle at 7.5 ns and 1.92 at 8.5106 ns in the first
phase of the contention run, so its 97% check does not catch the loss of every
alternate at seed 3 at either period. The leaning streams do. The plan's figure of
1.54 words a cycle with heads alone (1.38 to 1.91 over seeds) came from the
contention run of release 1.0's bench, before its loads and the leaning streams
changed.

Rotation
~~~~~~~~

A review of the change above found that a picker that takes context 0 whenever it
is ready passed all twelve runs at 7.5 and 8.5106 ns. The workload commits its
contexts in index order over about 40 us, so context 0 has reached its writer
before the window opens, and favouring it costs nothing there. A picker that favours
context 5, committed last, was caught by the workload alone, narrowly (151 samples
against 165 due at 7.5 ns).

The lap run therefore ends with a rotation phase that leaves the workload's stimulus,
and every release's power record, as it was. Every pool stalls while the 24 contexts
are committed, each slice in its own order, 450 words behind the slice's own band at
steps of 2 to 2.5. The commits take about 45 us, so the first-committed context
starts the window about 900 words behind, within the 1008 that stay readable. With
the pools ready again all six contexts of a slice lag through the 2000-cycle window,
and each must get its due count (half an equal share, 165). Revision B1 gives each
333. The favouring pickers were planted in copies of revision B1's patched RTL
(scratch runs ``n1/lap-NAME-PERIOD``, beside the build folder):

.. list-table::
   :header-rows: 1

   * - Picker
     - 7.5 ns
     - 7.6923 ns
     - 8.5106 ns
   * - revision B1's
     - pass, 333 each
     - pass, 333 each
     - pass, 333 each
   * - favours context 0 (``picker_favours_context_0``)
     - fails, 15 contexts short, 33 to 138 samples
     - fails, 18 short, 56 to 148
     - fails, 15 short, 64 to 158
   * - favours context 5 (``picker_favours_context_5``)
     - fails, 8 short, 110 to 158
     - fails, 9 short, 72 to 154
     - fails, 13 short, 97 to 162

Revision B1's copy passed all twelve runs at the three periods, and the lap run
with seeds 10 to 18 at 7.5 and 8.5106 ns, each context getting 333. Both pickers
and the four faults above are ``[[fault]]`` entries of ``downhaul_rsw_revc``.

Trial over seeds
~~~~~~~~~~~~~~~~

Sign-off runs the workload and contention runs with seeds 1 and 3 only. We ran both
with seeds 1 to 30 at 7.5 ns on revision B1's patched copy (scratch run
``bench-work/logs/trial-7.5``):

.. list-table::
   :header-rows: 1

   * - Run
     - Passed
     - Figures over the 30 seeds
   * - ``workload``
     - 30 of 30
     - the closest context gave 7 to 39 samples more than its due count, 7 at
       seeds 3, 11 and 18
   * - ``contention``
     - 30 of 30
     - first phase 1.88 to 2.00 words a cycle against 1.64 asked for; leaning
       floors at least 3068 on L1/E1 and 3056 on L2 against 3000; 1 to 4 streams
       stopped with overrun in the second phase

Results
~~~~~~~

The whole sign-off of every configuration up to release 2.1, in a clean clone of
commit ad2acbc (``make signoff`` and ``make signoff-releases``, Releases, Revision C
part 1), with the lap run's rotation phase in the bench. Each ran at its own period
of 8.5106 ns. In part 1 the two revision C configurations read revision B1's RTL and
ran ``--only lock,design,bench,coverage,mutants`` at 7.5 ns in the work tree, and
the top's also ``faults``. The last two rows are the sign-off record runs of
revision C, on revision C's RTL and routed layouts at 7.5 ns (Revision C output
stage).

.. list-table::
   :header-rows: 1

   * - Configuration (release)
     - Bench and gate-level runs
     - Lines, branches
     - Mutants, all and control (survivors)
     - Sign-off run
   * - ``rsw_slice`` (1.0)
     - pass, pass
     - 460 of 460, 174 of 174
     - 28 of 30, 20 of 20 (7, 22)
     - clone, ``build/signoff/rsw_slice``
   * - ``downhaul_rsw`` (1.0)
     - pass, pass
     - 807 of 807, 306 of 306
     - 28 of 30, 18 of 20 (4, 11, 90, 99)
     - clone, ``build/signoff/downhaul_rsw``
   * - ``downhaul_rsw_eco1`` (1.1)
     - pass, pass
     - 811 of 811, 310 of 310
     - 28 of 30, 19 of 20 (4, 11, 90)
     - clone, ``build/signoff/downhaul_rsw_eco1``
   * - ``downhaul_rsw_eco2`` (1.2)
     - pass, pass
     - 811 of 811, 310 of 310
     - 28 of 30, 19 of 20 (4, 11, 90)
     - clone, ``build/signoff/downhaul_rsw_eco2``
   * - ``rsw_slice_revb`` (2.0)
     - pass, pass
     - 460 of 460, 174 of 174
     - 28 of 30, 20 of 20 (7, 22)
     - clone, ``build/signoff/rsw_slice_revb``
   * - ``downhaul_rsw_revb`` (2.0)
     - pass, pass
     - 811 of 811, 310 of 310
     - 28 of 30, 19 of 20 (4, 11, 90)
     - clone, ``build/signoff/downhaul_rsw_revb``
   * - ``rsw_slice_revb1`` (2.1)
     - pass, pass
     - 460 of 460, 174 of 174
     - 28 of 30, 20 of 20 (7, 22)
     - clone, ``build/signoff/rsw_slice_revb1``
   * - ``downhaul_rsw_revb1`` (2.1)
     - pass, pass
     - 811 of 811, 310 of 310
     - 28 of 30, 19 of 20 (4, 11, 90)
     - clone, ``build/signoff/downhaul_rsw_revb1``
   * - ``rsw_slice_revc``, revision B1's RTL at 7.5 ns (part 1)
     - pass, not run (no layout)
     - 460 of 460, 174 of 174
     - 28 of 30, 20 of 20 (7, 22)
     - ``build/signoff/revc-slice-function``
   * - ``downhaul_rsw_revc``, revision B1's RTL at 7.5 ns (part 1)
     - pass, not run (no layout); 6 of 6 faults caught
     - 811 of 811, 310 of 310
     - 28 of 30, 19 of 20 (4, 11, 90)
     - ``build/signoff/revc-top-function``
   * - ``rsw_slice_revc`` (3.0)
     - pass, pass; 13 of 13 faults caught
     - 487 of 487, 195 of 195
     - 28 of 30, 20 of 20 (6, 22)
     - record, ``build/signoff/rsw_slice_revc``
   * - ``downhaul_rsw_revc`` (3.0)
     - pass, pass; 13 of 13 faults caught
     - 838 of 838, 331 of 331
     - 28 of 30, 19 of 20 (4, 11, 90)
     - record, ``build/signoff/downhaul_rsw_revc``

Up to part 1, every verdict and survivor is as recorded before the bench change.
Before the rotation phase was added, each configuration had passed ``--only
lock,design,bench,coverage,mutants`` with the same verdicts, and on revision B1's
top the mutant verdicts were the same, mutant by mutant, as those of the old bench
(``build/signoff/bench-revb1-mut-base``). At 7.6923 ns, which no configuration
reaches, the twelve runs of revision B1's list passed on its patched copy (scratch
runs ``n1/full-7.6923-N``).

Not covered in revision C's bench:

* Revision B1's netlists were not simulated at 7.5 ns. The gate-level runs at 7.5
  ns are those of revision C's record runs, on its own netlists. The runs at 7.6923
  ns were made on the patched copy outside sign-off.
* Other favoured indices than 0 and 5 were not planted. The rotation phase commits
  each slice in its own order, so that every index is among the last committed of
  some slice, and all six contexts lag through its window.
* The first phase of the contention run does not catch heads alone on its own.
* The 68 ns load bound of the ``wptr`` run stays fixed in ns, and at 7.5 ns it is
  one core cycle looser than the plan's figure.

Revision C output stage
-----------------------

Revision C's RTL is revision B1's with one change, the two-entry output stage in
``rsw_out_fifo`` (Downhaul-RSW plan, Revision C, The pool link pair).
``eco/revc.patch`` holds it and is applied after ECO 1's and revision B1's patches.
It touches no file under ``tb/``, and ``make downhaul_rsw_revc-src`` stops if it
does, so the bench, the model and both earlier patches run as locked. The
configuration bridge is revision B1's.

The change
~~~~~~~~~~

The single output register becomes two. A write pointer names the register that
the queue head loads into, a select register names the one on the port, and a
registered ``moved`` flag records a transfer. A transfer only turns the select and
sets ``moved``, and in the next cycle ``moved`` frees the emptied register and
returns its credit. ``pool_ready`` therefore reaches ``select``, ``moved`` and
``pool_valid`` and nothing else. The storage keeps its nine entries, and
``CREDITS`` stays 10.

At the ports nothing changes in kind. ``poolN_valid`` comes from a register, an
offer stays until it moves, and the slice holds at most ten samples picked and not
moved (Downhaul-RSW interface, Pool link). What moves is the credit loop. In
simulation a pick gets its credit back after nine cycles from an empty stage, and
once a stall has filled the second register the loop takes all ten credits,
against eight cycles in revision B1. The slice still picks one sample a cycle. With
``CREDITS`` at 9 the workload run still gave 1000 samples per 1000 cycles, and with
8 it gave 889 (scratch runs, not kept). The record runs below give 1000 samples per
1000 cycles at 7.5 ns at both levels (sign-off's figure
``bench_slice_samples_per_kcycle``, the same in every slice).

Assertions
~~~~~~~~~~

The stage's assertions compare it with a reference queue of four places that takes
every sample leaving the storage head and gives it up at each transfer. They are
disabled in reset, arm after four cycles of reset as the older checks of the module
do, and leave no cell in the synthesized netlist. ``stage_order`` compares by
``===``, so that a sample whose I and Q are unknown (a branch whose coefficients
were never loaded) matches its own copy (Downhaul-RSW design review, P1).

Each assertion has a fault in both revision C configurations, planted by a
``sed`` on the patched copy. Sign-off's bench stops a run at the first failed
assertion, and the table gives the assertion that stopped the runs of each fault in
the record runs below, at both levels.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Assertion
     - Checks
     - Fault, and what stopped its runs
   * - ``stage_holds_two``
     - at most two samples between the storage head and the port
     - ``output_load_unguarded``, a head that loads whether or not a register is
       free. ``stage_holds_two`` in five runs at each level, ``stage_valid`` in a
       sixth (lap)
   * - ``stage_valid``
     - ``pool_valid`` is 1 exactly when the reference queue holds a sample
     - ``output_stage_n2``, the stage of review finding N2. ``stage_valid`` in all
       twelve runs
   * - ``stage_order``
     - the offered sample is the oldest of the reference queue, bit for bit
     - ``output_select_stuck``, a select that never turns. ``stage_order`` in
       eleven runs, ``stage_valid`` in the twelfth (ring_reset)
   * - ``offer_held``
     - an offer that does not move stays valid and unchanged in the next cycle
     - ``output_offer_withdrawn``, an offer withdrawn under a low ready.
       ``stage_valid`` first, in six runs at each level, so ``offer_held`` is not
       seen
   * - ``credits_counted``
     - the credits, the picks in S0 to S4, the stored samples, the samples in the
       stage and ``moved`` sum to ``CREDITS`` at every edge
     - ``output_credit_never_returned``. ``credit_after_transfer`` first, in all
       twelve runs, so ``credits_counted`` is not seen
   * - ``credit_after_transfer``
     - the count changes by the pick of the cycle before and by a transfer two
       cycles before
     - ``output_credit_at_transfer``, the credit returned at the transfer.
       ``credit_after_transfer`` in all twelve runs
   * - ``ten_held``
     - at most ``HELD_LIMIT`` = 10 samples picked and not moved, a constant of its
       own
     - ``output_eleven_credits``, ``CREDITS`` at 11. ``ten_held`` in six runs of
       the slice's list and five of the top's, and the others pass

So five of the seven assertions are seen to fail in sign-off. ``offer_held`` and
``credits_counted`` were seen to fire on the same kinds of fault in the review's
stage-level testbench (Downhaul-RSW design review, P2), which is not committed, and
no committed run shows either of them failing. The bench's own checks also fail on
some of the faults. The withdrawn offer and the unguarded load give ``offer changed
or withdrawn before it moved`` on the pool sinks, and the stuck select gives wrong
samples, each in the same runs as the assertion. With the early credit, the credit
never returned, N2's stage and the eleventh credit, the bench's own checks reported
nothing before an assertion stopped the run.

Own tests
~~~~~~~~~

``tests/revc_output_stage_tb.sv`` runs one context alone on slice 0 of the top, at
steps of 16.25 to 20.0 samples, and checks every output against the reference model
of the copy's locked bench. Four phases run with the pool's ready held high,
toggling, random at 50% and random at 10%. Each ends with ready high, a stop and a
drain, after which every output that the writer's rule owed must have moved and
nothing more may move. A core reset phase follows at a step of 3.375 samples. Ready
falls while the context still trails its writer, so that the ten credits are spent
and both output registers fill, and a core reset then comes with the stage full. After
the recommit the stream must resume. A second reset lands in the cycle after a
transfer, whose credit is still to be returned, and a stop sent with ready low must
then release at most ten samples. The run takes seed 21 at 7.5 ns, and revision B1's
copy runs the same test as a control.

The planted changes run on a scratch copy of revision C's source with the stage's
assertions disarmed, so that only the testbench's own checks can fail them. The
times are wall-clock times in the work tree, on a machine shared with sign-off
runs.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Target
     - Result
     - Time
   * - ``make test-revc-output-stage``
     - revision B1 and revision C pass, each with 1,631 outputs checked in 61,110
       core cycles and no error
     - 9 to 14 s for both
   * - ``make test-revc-output-stage-n2``
     - N2's stage fails as required: ``ready high: context 3 moved 1 outputs of the
       174 owed when the stop was sent``, and the same in every later phase
     - 4 s
   * - ``make test-revc-output-stage-reset``
     - the output registers' full flags without reset fail as required: ``core
       reset: context 2 moved 0 outputs of the 325 owed 1540 cycles after the
       recommit``. Every phase before the core resets passes
     - 4 s
   * - ``make test-revc-bench-four-state``
     - the locked bench's ``+test=ready +seed=9`` at 7.5 ns on revision C's copy in
       the four-state simulator passes, 5,257 samples checked in 13,725 core cycles
     - 1.5 s
   * - ``make test-revc-bench-four-state-eq``
     - the same run with ``stage_order`` comparing by ``==`` fails as required on
       ``u_out_fifo.stage_order`` (1,247 failures in slices 2 and 3), although the
       bench prints ``BENCH PASS``
     - 1.5 s

CI runs all five targets at every landing (step ``output-stage`` of
``scripts/ci.sh``). Sign-off's bench runs two-state and cannot show the four-state
case.

Faults
~~~~~~

Both configurations list the same thirteen faults, part 1's six and the seven
above, planted in revision C's patched copy. Sign-off's ``faults`` check caught
every one in the record runs, at both levels in the same run and with the same first
failure.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Fault
     - Edit
     - Run and first failure, at both levels
   * - ``picker_lowest_first``
     - the picker's round robin always takes the lowest ready context
     - workload: ``slice 0 context 5 gave 0 of 2000 samples``, 165 due
   * - ``picker_favours_context_0``
     - the picker takes context 0 whenever it is ready
     - lap: ``slice 0 context 1 gave 50 of 2000 samples``, 165 due
   * - ``picker_favours_context_5``
     - the picker takes context 5 whenever it is ready
     - workload: ``slice 1 context 4 gave 151 of 2000 samples``, 165 due
   * - ``alternate_lost_l2_bank0``
     - no queue offers its alternate at L2 bank 0
     - contention: on L2 slice 0 read 2097 words and bank 0 served the others
       851 times
   * - ``alternate_lost_l1_bank0_slice0``
     - slice 0 offers no alternate at L1/E1 bank 0
     - contention: on L1/E1 1800 words and 1032 times
   * - ``alternate_none``
     - no queue offers an alternate
     - contention: on L1/E1 1551 words and 1050 times
   * - ``output_credit_at_transfer``
     - the credit returned at the transfer, one cycle early
     - workload: ``credit_after_transfer``
   * - ``output_select_stuck``
     - the select never turns
     - workload: ``stage_order``
   * - ``output_credit_never_returned``
     - no credit is returned
     - workload: ``credit_after_transfer``
   * - ``output_stage_n2``
     - the head loads the register that the last transfer emptied
     - workload: ``stage_valid``
   * - ``output_load_unguarded``
     - the head loads whether or not a register is free
     - contention: ``stage_holds_two``
   * - ``output_offer_withdrawn``
     - ``pool_valid`` takes its ready-high value whatever ready is
     - contention: ``stage_valid``, in slice 2
   * - ``output_eleven_credits``
     - ``CREDITS`` at 11
     - contention: ``ten_held``

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The figures come from the sign-off record runs of revision C (``make
record-rsw_slice_revc`` and ``make record-downhaul_rsw_revc``, in
``build/signoff/rsw_slice_revc`` and ``build/signoff/downhaul_rsw_revc``). Each is
a whole sign-off of its level at 7.5 ns on the routed layout, and both gave
``SIGNOFF PASS``.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench, gate-level runs
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Survivors
   * - ``rsw_slice_revc``
     - 16 of 16, 24 of 24
     - 487 of 487
     - 195 of 195
     - 28 of 30 (1 equivalent, 1 set aside)
     - 20 of 20
     - 6, 22
   * - ``downhaul_rsw_revc``
     - 18 of 18, 24 of 24
     - 838 of 838
     - 331 of 331
     - 28 of 30 (1 equivalent)
     - 19 of 20 (3 equivalent)
     - 4, 11, 90

The bench items are the twelve runs and the checks on the design's place, its
clocks and its reset. The gate-level items are the twelve runs on the synthesized
and on the final netlist, each from three random start states and from all ones.
Sign-off set the slice's mutant 13, a clock gate's test enable stuck at 0, aside
by its rule without proof and drew another, since it changes only scan mode. It drew
two mutants in the stage's new lines in the slice (10 and 102) and one at the top
(111), and the ready run caught each.

Before the final assertion edit, scratch runs of the bench, coverage and mutants
gave the same figures: the top 18 of 18 bench items, 838 of 838 lines and 331 of 331
branches, 28 of 30 and 19 of 20 mutants, and the slice 16 of 16, 487 of 487, 195 of
195, 28 of 30 and 20 of 20, with the same survivors. Those runs were not kept.

The survivors are revision B1's, and each keeps its answer in the survivors' table
above (Mutants). Slice mutant 6 is revision B1's mutant 7
(``rsw_fetch_requester.sv`` line 61, urgency bit 2 of the granted request),
renumbered by the new draw, and slice mutant 22 and top mutants 4, 11 and 90 are
the same changes as before.

Twelve more mutants were planted by hand in the new lines and run with the bench's
assertions off. All were caught but three:

* The outgoing registers' data without reset. This cannot be seen, because the data
  only matters while it is offered, and a register is always loaded before that.
* ``moved`` without reset. Probably equivalent, not proved.
* The outgoing registers' full flags without reset. The bench missed it. The own
  test's core reset phase now catches it (``make test-revc-output-stage-reset``).

Weaknesses
~~~~~~~~~~

* A credit returned one cycle early cannot be seen at the ports. Only the
  assertions catch it (fault ``output_credit_at_transfer``).
* With ``CREDITS`` at 11 the slice holds eleven samples, and the bench's checks at
  the ports, the own test and the stage's other assertions all pass. Only
  ``ten_held`` catches it (fault ``output_eleven_credits``).
* No committed run shows ``offer_held`` or ``credits_counted`` failing, since their
  faults stop on other assertions first.
* The ninth storage entry is spare, since at most eight are ever occupied
  (Downhaul-RSW design review, P3).
* The own test's core reset phase runs at one seed, one period and on one slice.
* The own test never sees transfers on consecutive cycles with ready high at its
  steps of 16.25 to 20.0 samples. A lone context needs several words for each output
  there, and in the phase with ready high all 176 outputs moved after an empty
  cycle.
* The survivors above stand, as in revision B1.
* The weaknesses of part 1 carry over (Revision C bench, Results), among them
  the ``wptr`` run's 68 ns bound on the bridge (review finding N9). It is nine core
  cycles at 7.5 ns and lives in ECO 1's patch, which is locked, so a bridge one
  cycle late would still pass at 7.5 ns.

Revision C1 ring node
---------------------

Revision C1's RTL is revision C's with one change in ``rsw_reg_ring_node``: a
frame is taken only after a cycle without frame seen out of reset (Downhaul-RSW
plan, Revision C1). ``eco/revc1.patch`` holds it, after revision C's patch, and
``make downhaul_rsw_revc1-src`` stops if it touches ``tb/`` or the slice.

Locked bench
~~~~~~~~~~~~

The locked bench's ``ring_reset`` run makes an access in the first ring cycle after
a ring reset. Its ring monitor accepts a frame whose byte 0 was driven within three
ring cycles of the release either as taken or as dropped whole, and fails one that
is dropped in part and forwarded in part. Revision C's node takes that frame, and
the mended node takes it or drops it whole, so the run passes on both and cannot
tell them apart. The stimulus is that of release 3.0's bench, and every earlier
release still passed with its record figures (``runs/release.rst``, Release 3.1).

Own tests
~~~~~~~~~

``tests/ring_reset_tb.sv`` drives the top's ring input at the falling edge of
``clk_ring`` (40 ns), with the other clocks running and their resets high, and
judges every output byte one cycle later against the rule of the byte sent. Idle
and passing bytes must leave unchanged, bytes 14 to 18 of a frame for this node
carry the answer, the output is 0 while ``rst_ring_n`` is low and may stay 0 for
three edges after it rises, and an unknown output fails the run. Two cases run:

* Frame in passage. A 40-byte frame for node 0x11 is cut by a 240 ns ring reset
  that falls in byte 3's cycle and rises during byte 9, so the node's first edge out
  of reset takes byte 11. Bytes 11 to 18 read as a write of 0x00ABCDEF to 0x3401
  (slice 2, context 4, ``CTX_POS_FRAC``). Every further byte of the frame must leave
  with the frame bit at 0, and 0x3401 must read its earlier value.
* Frame at the release. Byte 0 of a frame for node 0x11 is driven at the first
  falling edge after the release, so it reaches the node at its second rising edge,
  inside the reset synchronizer. Bytes 1 to 8 read as a write to 0x2401. The frame
  must be dropped whole and 0x2401 keep its value.

After each case a read-back follows one idle cycle later, then a new write with
its read-back and a read of ``ID``, so a node that drops every frame fails. ``make
test-ring-reset-revc1`` runs both cases on the mended copy and needs the bench's
PASS line. ``make test-ring-reset-revc`` runs each case on revision C's copy, where
it must fail with its own message and report the stray write. CI runs both (``make
test-ring-reset``). On revision C's copy the runs printed::

    passage: 29 bytes of the cut frame left with the frame bit at 1, the first byte 11 as 1/52
    passage: 3401 reads 00abcdef after the cut frame, 00b37d68 before
    release: 19 bytes of the frame that met the reset left with the frame bit at 1, the first byte 1 as 1/52
    release: 2401 reads 00abcdef after the frame that met the reset, 00b37d68 before

The mended copy passed both at seed 5 and 7.5 ns (14 frames, no error), and in
scratch runs, not kept, at seeds 3, 9 and 77 and core periods of 7.5, 8.0 and
8.5106 ns, where revision C's copy failed every time.

Weaknesses
~~~~~~~~~~

* Both cases put the reset edges a quarter ring period after the host's edge. Other
  phases, and a frame whose byte 0 reaches the node at its third edge after the
  release (which the interface lets the node take or drop), are not run.
* The tests require the data of a dropped frame's bytes to be known, not 0. The
  mended node drives 0.
* The locked bench passes revision C's node, so no sign-off fault shows the repair,
  and the own tests are its only check.
* The bench still takes both coefficient banks as unknown after every core reset,
  so the content that a bank keeps through a reset is not checked. A reset that
  meets a ``COEF_WRITE`` to bank 1 is not simulated in gates, where the bank's
  write enable and select clear at the same edge.
* At the slice's own ``cfg_*`` port, back-to-back accesses (a swap, a
  ``COEF_WRITE`` that waits for a read, another swap) can delay a swap by up to two
  cycles beyond the four that the interface gives for accesses over the ring. No
  run makes such accesses, because the ring cannot.
