Downhaul-RSW plan
=================

Downhaul-RSW writes the four front-end bands into ring buffers on the sample clock
and resamples them on the core clock into one stream for each of four correlator
pools. We build it in IHP SG13G2 at 117.5 MHz in two levels. The slice
``rsw_slice`` is hardened once and placed four times (``u_slice0`` to
``u_slice3``), one for each pool link. The top ``downhaul_rsw`` holds the eight
ring banks, the bank arbiter, the crossbar, the register-ring node, the
configuration bridge and the four slices. What is seen at the ports and in the
registers is given in the Downhaul-RSW interface and is not repeated here.
Figures that rest on estimates are marked as estimates. Labels such as (R3) and
(C1) name findings of the Downhaul-RSW design review.

Data flow
---------

Each band delivers one byte per ``clk_adc`` cycle (40.92 MSa/s). Its packer
collects four bytes into a 32-bit word and writes it every fourth cycle, even words
to bank 0 and odd words to bank 1, at bank address word[9:1]. The 11-bit word
pointer (10 address bits and a lap bit) steps at the write edge and is registered in
Gray code one cycle later, so the published pointer counts complete words. The
pointer synchronizer brings it into ``clk_core``, converts it to binary and
registers it for the slices on ``band_wptr_*``, permuted by ``BAND_ROUTE``.

In a slice, each context runs a fetch cursor ahead of its position. The cursor
walks the coming outputs with the context's increment and lists, in increasing
order, the words under their taps. Words that no tap of a coming output uses are
skipped. The requester sends at most one request a cycle, round-robin among the
contexts that have a free slot and whose next word is readable. The top queues the
request, one bank of the band reads it, and the crossbar returns the word with its
tag to the slot that asked for it.

Each cycle the picker chooses, round-robin, one context whose next output has all its
tap words in valid slots and whose pointer is not in overrun, provided an output
credit is free. The picked context's position and slot head step in the same cycle,
so one context can issue every cycle. The issue pipeline then forms the sample.

=============================== ========= ========== ==========================================
Unit                            Level     Clock      Work
=============================== ========= ========== ==========================================
``rsw_band_packer`` (x4)        top       clk_adc    input register, packing, port A write,
                                                     pointer and filled flag
``rsw_wptr_sync`` (x4)          top       clk_core   pointer synchronizer, band down, live and
                                                     filled flags
``rsw_bank_arbiter``            top       clk_core   six-entry queue per slice, grant per bank,
                                                     credit return
``rsw_crossbar``                top       clk_core   DOUT capture per bank, return by tag
``rsw_reg_ring_node``           top       clk_ring   byte forwarding, frame decode, answers
``rsw_cfg_bridge``              top       both       toggle handshake, configuration bus
``rsw_top_regs``                top       clk_core   ``ID``, ``BAND_ROUTE``, ``BAND_STATUS``, ``BAND_WPTR``
``rsw_context`` (x CONTEXTS)    slice     clk_core   shadows, position, fetch cursor, nine
                                                     slots, status
``rsw_fetch_requester``         slice     clk_core   request choice, queue credits, urgency
``rsw_picker``                  slice     clk_core   eligibility, round-robin, output credits
``rsw_window_select``           slice     clk_core   window words of the picked context
``rsw_coef_store``              slice     clk_core   coefficient banks, staging, swap
``rsw_fir``                     slice     clk_core   products, adder trees, rounding
``rsw_out_fifo``                slice     clk_core   ten-entry FIFO and pool link
``rsw_slice_cfg``               slice     clk_core   register decode and read data
=============================== ========= ========== ==========================================

The issue pipeline gives one sample per cycle.

====== ==========================================================================
Stage  Work
====== ==========================================================================
S0     pick, position and slot head update, register branch (fraction bits
       [23:18]), tap offset, context, epoch flag and serving bank
S1     coefficient address to the serving bank, select the window words
S2     coefficient read, align the eight taps
S3     16 products of a 4-bit sample and an 8-bit coefficient
S4     two eight-term adder trees
S5     round and saturate, write the output FIFO
====== ==========================================================================

Fetch protocol
--------------

A word request passes the edges below. E0 is the edge at which the slice's
``fetch_req_*`` register launches.

==== ==========================================================================
Edge Event
==== ==========================================================================
E0   ``fetch_req_*`` launches. The request uses one of the slice's six credits.
E1   The request lands in the slice's queue with its physical band
     (``BAND_ROUTE``), bank (word[0]), bank address (word[9:1]), tag and urgency.
     Between E1 and E2 each bank grants one queue head, or an alternate when no
     head targets it, and drives ``B_ADDR``, ``B_MEN`` and ``B_REN`` from it.
E2   The bank read starts. The granted entry leaves its queue, a credit pulse is
     registered for its slice, and the bank's slice and tag are registered beside it.
E3   ``B_DOUT`` is captured in the bank's register in its channel.
E4   The crossbar loads the slice's ``fetch_word_*`` register.
E5   The slice's input register captures the word.
E6   The word is written to its slot if its generation matches. The pick made at
     E6 may already use it, because eligibility treats a word held in the input
     register as valid.
==== ==========================================================================

A request without contention is usable six cycles after it launches. A grant goes
to the most urgent head at the bank, round-robin among equal urgencies, with one
rotating pointer per bank. Each queue also offers an alternate, its oldest entry
behind the head that targets another bank. A bank that no head targets grants the
alternate of a slice whose head was not granted in that cycle, in the order of the
bank's pointer, and the entries above the granted one close up. Alternates use only
idle banks, so they never take a grant from a head. Each slice gets at most one
grant and at most one returned word a cycle. Words return in any order, and the tag
puts each into its slot.

The queue credit loop is four cycles. A credit used at E0 is freed at E2, reaches
the slice's input register at E3, and is counted for the request that launches at
E4. Four entries keep one request a cycle going, and the other two cover a head
that waits up to two cycles at a busy bank without stalling the slice (R9).

The output credit loop is nine cycles. A pick at edge 0 takes a credit, S5 writes
the FIFO at edge 5, the output register is loaded at edge 6, and the sample moves
at edge 7 at the earliest. The credit is registered at the transfer, counted at
edge 8 and used by the pick at edge 9. Ten entries cover the loop with one to spare.
``poolN_ready`` drives only the FIFO read side (read pointer, output register load
and count) and the credit return. The picker reads the registered count, so the
late ``ready`` never enters the pick loop.

Stream capacity and fairness
----------------------------

Each bank reads one word a cycle, so a band's two banks give at most 2 words a
cycle, 235 Mword/s. The writer fills a band at 10.23 Mword/s. A stream at step s
samples emits 40.92/s Msa/s and needs min(s/4, words under its taps) new words per
output. Up to a step of 11 every word is read. Beyond it whole words between the
windows of successive outputs are skipped. The taps span 2 words
when the first tap is sample 0 of a word and 3 words otherwise, so a stream whose
phase drifts needs 2.75 words per output at step 20. A stream whose step is a
multiple of four keeps its phase and may need 3 on each output. We count the
worst phase.

Bank collisions lower the peak. When each slice always has a head on the band,
let k be the number of heads on bank 0. Each bank with a head grants one, and the
granted slice's next head goes to either bank with equal chance, since successive
requests of a slice come from different contexts. With four slices, k has the
stationary distribution (1, 2, 2, 2, 1)/8 over 0 to 4, so with heads alone one bank
idles a quarter of the time and the band gives 2 x 3/4 + 1 x 1/4 = 1.75 words a
cycle (205.6 Mword/s). Three slices give 1.67 and two give 1.5. The parity is not
random in practice. A slice's contexts often sit on words of one parity, and runs of
requests to one bank then left the other idle: the contention run measured 1.54 words
a cycle with heads alone (1.38 to 1.91 over seeds). The alternate fills the idle bank
whenever another slice has queued a request for it, and the same run then measured
2.00. We keep 1.75 words a cycle as the planned capacity, which the alternate makes
independent of the parity.

A slice also sends at most one request and picks at most one sample a cycle
(117.5 Mword/s and 117.5 Msa/s). In the highest urgency class a bank rotates among
up to four slices, which gives each slice at least a quarter of the band,
0.4375 words a cycle or 51.4 Mword/s.

====== ====== ========= ======= ====== ====== ======= ======= =======
Step   Output Words per Words   Band,  Band,  Slice,  Slice,  Slice,
       Msa/s  output    Mword/s peak   1.75   request sample  quarter
====== ====== ========= ======= ====== ====== ======= ======= =======
2      20.46  0.5       10.23   22     20     11      5       5
4      10.23  1         10.23   22     20     11      11      5
8      5.115  2         10.23   22     20     11      22      5
10     4.092  2.5       10.23   22     20     11      28      5
20     2.046  2.75 to 3 6.14    38     33     19      57      8
====== ====== ========= ======= ====== ====== ======= ======= =======

The band columns give streams per band at the peak and at 1.75 words a cycle. The
slice columns give streams per slice at the request limit, the sample limit and
the quarter share. At step 20 the word rate is taken at 3 words per output, and
with 2.75 the band holds 36 streams and the quarter share 9. A slice holds ``CONTEXTS`` contexts
(6 in this design), so the request and sample limits bind only at step 2. All 24
contexts at step 20 on one band need 147.3 Mword/s, within the 205.6 Mword/s that
four slices get, and 36.8 Mword/s per slice, within the quarter share. The review's
case of 32 contexts (196.4 Mword/s) would also fit.

The capacity rules are:

* the running contexts of a band need at most 1.75 words a cycle together,
* the running contexts of a slice need at most one word and one output a cycle
  together, and at most 0.4375 words a cycle on any one band,
* a context is committed at most 992 words behind the writer.

Apart from the case described below, contexts within these rules never reach the
overrun range. The argument rests on the urgency, which is bits [9:7] of the
requesting context's distance d, eight classes of 128 words:

* A context that falls behind its real-time schedule has a larger d, so its class
  rises as it falls back. It loses ground only while a head of a higher class
  targets its bank.
* In the highest class that is occupied, the bank rotates among at most four
  slices, so each slice gets at least its quarter share, which covers its demand
  on that band. Inside the slice the requester and the picker rotate among
  contexts. A context that needs less than an equal share leaves the rest to the
  others, so each context receives at least its real-time rate.
* Contexts of the highest occupied class therefore do not fall further back, that
  class does not rise, and any other context falls back at most into it.
* A top-class request waits behind at most five older entries of its queue. When
  they are top class too, each is granted within four grants of its bank, so the
  wait is about 24 cycles or 2 words.
* A context's distance thus stays below the larger of 896 words and its distance
  at commit, plus about 2 words. A commit at 992 words or less keeps it within 1008.

Contexts that are catching up (committed far behind the writer) count in the
capacity rules at their real-time rate and take the spare capacity. The other
streams still receive the service bound of the Downhaul-RSW interface,
Resampling, and fall back no further than it allows.

The queues are in order, so a top-class request can sit behind an older head of a
lower class. To bound that wait, a slice competes at a bank with the highest urgency
held anywhere in its queue, not only with its head's. The maximum is kept in a
3-bit register per queue, outside the grant path. A lower-class head then inherits
the class of the urgent entries behind it and is served within the rotation of the
top class, so the wait stays near the 24 cycles above, well inside the 125 cycles
that the guard of the ring leaves (see Ring pointers).

Past the limits the urgency rule lets the lags rise together until contexts reach
the overrun range and stop with status bit 1. Which contexts stop, and how many,
is not specified. Every sample emitted before a stop is exact, and the remaining
contexts can recover once enough have stopped.

One sample per cycle
--------------------

A slice issues a sample every cycle while all of these hold:

* an enabled, running context has all tap words of its next output in valid
  slots, which needs its words to be behind the writer,
* the pool keeps ``ready`` high, so output credits are free,
* the issuing contexts need on average at most one new word per output (a step of
  at most four samples), because the slice requests at most one word a cycle,
* the band's banks grant the slice's requests as they land.

At exactly one word per output the requester has no spare cycle, so any lost grant
costs a sample. A workload that measures the rate should use steps below four for
some of its contexts.

The window is sized for one context alone at one word per output. Its taps cover
three words, and the pick at edge k frees one slot. The requester launches the
replacement at k+1, and the word is usable by the pick at k+7. With three words
under the taps and six in flight, the refilled word is first needed seven picks
later, which at one pick a cycle is the pick at k+7. Nine slots therefore fit the
loop with no spare (R2). With two or more contexts issuing in turn, each one
has more time. A commit clears the window, so the committed context loses about
seven cycles while it refetches.

Ring pointers
-------------

For a running context, d is the distance of its first-tap word behind the write
pointer, modulo 2048. The three ranges and their outcomes are given in the
Downhaul-RSW interface, Ring pointer ranges. The requester applies the same
readable range to each word it requests, and the picker checks d of the first-tap
word on each pick.

The ahead range 2043 to 2047 follows from the largest step. A pick is made only
when all its tap words are behind the writer, and the position then moves by at most
20 samples, or 5 words, so the new first-tap word is at most 5 words past the last
complete one (R3).

The guard is 1024 - 1008 = 16 words. One word takes 4 x 24.4379 = 97.75 ns, or
11.49 core cycles, so the guard is 1564 ns or 184 core cycles. A word requested at
d = 1008 must be read before the writer reaches it again. The guard covers the
age of the pointer and the fetch.

===================================================== ============ ========
Contribution                                          Time         Words
===================================================== ============ ========
Gray register after the write (1 clk_adc)             24.4 ns
Synchronizer with sampling (3 clk_core)               25.5 ns
Delay behind the band-down flag (2 clk_core)          17.0 ns
Publish register and slice input register (2)         17.0 ns
Pointer age at the requester                          84.0 ns      0.86
Request decision to E1 (2 clk_core)                   17.0 ns
Top-class queue wait, 6 entries x 4 slices (24)       204.3 ns
Grant to read at E2 (1 clk_core)                      8.5 ns
Fetch under contention                                229.8 ns     2.35
Write in progress                                                  1
Total                                                              4.2
===================================================== ============ ========

Five words are needed, and the other 11 words (about 125 core cycles) cover a head
that waits behind an older, less urgent one. A fetch that takes longer still cannot
reach the pool, because the pick sees the first-tap word at d of at least 1023 with
a pointer less than a word old, and stops the context. The bank, however, has no
collision handling, so a read that meets the writer at one address must be kept
inside the guard and not merely detected.

A band is filled once its writer has completed 1008 words since its reset. Until
then only distances from 1 to the write pointer are readable, and the rest of the
ring holds words from before the reset or none (C3). The packer keeps the filled
flag itself, sets it two ``clk_adc`` cycles after its pointer reaches 1008 (between
two pointer steps) and carries it with the Gray pointer through the same
synchronizer. The vector then still changes one bit at a time, the core does not see
the flag ahead of the pointer, and a reset of ``clk_core`` alone does not lose it.

Commits and generations
-----------------------

The context registers 0x00 to 0x04 are shadows, so the 37-bit position can be
written in two accesses while the context runs (R6). A write of ``CTX_COMMIT``
records the commit, which is applied in the following cycle, at a pick boundary.
A pick of the same context in that cycle waits one cycle, so a commit and a pick
of one context never share a cycle.

A full commit loads everything and restarts the epoch count. A rate commit loads
only the increment, so a Doppler update keeps the code phase, the epoch count and
the status (C1). Both clear the window and flip the context's generation bit,
which travels in the fetch tag. A returning word whose generation does not match
is dropped, and the cursor restarts from the current position.

A slot whose word is in flight at a commit stays reserved until that word returns
and is dropped. Only then can it be requested again. This keeps a one-bit
generation safe when two commits fall within one fetch, which a queue wait under
contention allows. The same rule holds when a context stops for an overrun or a
band reset. Outputs picked before a commit leave in order.

Coefficients
------------

Each slice has two single-port 64x64 banks, one serving the filter and one loading.
A coefficient word is 64 bits, the bus is 32, and the bit masks are tied high, so
``COEF_LO`` and ``COEF_HI`` form a staging register and ``COEF_WRITE`` writes both
halves as one word to the loading bank at the given branch (R11). A swap request is
applied in the cycle after it is recorded, whether or not the slice picks, and waits
only while a coefficient write is still to be made. Each picked sample carries its
serving-bank bit through S1, and an output does not mix banks.

After a swap, outputs already picked still read the old bank for up to two cycles.
A write that meets such a read waits for it, at most two cycles. Ring accesses are
at least 20 ``clk_ring`` cycles (about 94 core cycles) apart, so the staging
register is not overwritten while a write waits.

Configuration bridge and register ring
--------------------------------------

The ring node forwards every byte one ``clk_ring`` cycle later and decodes frames
for node 0x52. At byte 7 the ring half of the bridge holds the address, data and
command and toggles its request. The core half synchronizes the toggle through
three flops, drives ``cfg_valid`` for one cycle, samples the read data three cycles
later and toggles its acknowledge, which the ring half synchronizes through three
flops. Bytes 8 to 13 give the access time.

====================================================== =========================
Step                                                   Time from byte 7 (edge k)
====================================================== =========================
Request toggle registered                              edge k+1
Core half sees the toggle (sampling and three flops)   at most 34 ns later
Access, read data and acknowledge toggle (4 cycles)    at most 68 ns after k+1
Acknowledge through three ring flops                   usable before edge k+6
Status placed on byte 14                               edge k+7
====================================================== =========================

One ring cycle is left over. If the acknowledge just misses edge k+3, that cycle
is used and the status is still in time. An answer that misses byte 14 is
reported as 0x02.

The payload is held stable while a toggle crosses and has no reset. The two
toggles only ever differ while one access is in flight, so a reset that sets both
halves equal leaves nothing to replay.

A reset of either side clears both halves (R5). The other side sees it through a
two-flop synchronizer, reset by its local reset, and applies it as a synchronous
clear. The request and acknowledge paths are one flop longer than that clear, so
the clear arrives first (C2). The sequence for each reset is given under Resets.

Resets
------

Every reset asserts asynchronously in its own domain and releases through a
two-flop synchronizer. In the other domains it arrives as a synchronized level,
both edges through a two-flop synchronizer, and acts as a synchronous clear, so no
live logic changes in mid-cycle (C2). Crossing payload registers have no reset.
``scan_mode`` bypasses the synchronizers.

A reset must last until the other domains have applied their clear and flushed
the crossing that it guards. A pulse is sampled within one cycle of the receiving
clock and passes two flops, and the request path behind it is one flop longer.
Four cycles of the slowest receiving clock would just suffice, but the ring half
must also have cleared its toggle before the core half leaves reset. At four
``clk_ring`` cycles that margin was only 8 to 17 ns, and one metastable stage
removes it, so the two resets that reach ``clk_ring`` are held for six of its
cycles.

=============== ================== ========================== ===================
Reset           Reaches            Slowest clock, cycles      Minimum length
=============== ================== ========================== ===================
``rst_core_n``  clk_core, clk_ring 6 x 40 ns                  240 ns
``rst_adc_n``   clk_adc, clk_core  4 x 24.44 ns = 97.75 ns    100 ns
``rst_ring_n``  clk_ring, clk_core 6 x 40 ns                  240 ns
=============== ================== ========================== ===================

A reset of ``clk_core`` alone clears the slices, arbiter, crossbar, pointer
synchronizers, top registers and the core half of the bridge. The pool links offer
nothing. The ring half clears its request state within three ``clk_ring`` cycles
and answers 0x02 for accesses to this block while the reset lasts, so its toggle
is settled before the core half leaves reset and nothing is replayed. The writers
keep running. After release the synchronizers take the current pointers, and each
band is live, with the filled flag that the packer has kept, within a few cycles.

A reset of ``clk_ring`` alone clears the ring node and the ring half. The ring
output is 0. After release the node takes a frame only once it has seen a cycle
without frame, so a frame that the reset cuts, also one that starts while the reset
synchronizer releases, is dropped whole. The core half clears within three core
cycles, so a request that was in flight is neither completed later nor repeated.

A reset of ``clk_adc`` alone clears the four packers, their pointers and filled
flags, and the ``adc_*`` inputs are ignored. The core sees it as band down on all
four bands (R4):

* each running context on a band stops with status bit 2, and ``BAND_STATUS``
  sets bits [11:8],
* the accepted pointers are cleared and held, and the bands are not live,
* the pointer path is at least two core cycles longer than the band-down path.
  The writer's reset clears its Gray register, all bits at once, so a
  synchronizer can capture a mix of old and new bits for a cycle. The band-down
  flag is up before any such value reaches the accept register,
* after release the Gray pointer stays 0 until the first word is complete, and the
  band is live again at the first non-zero pointer.

A context that is running while its band is not live stops with status bit 2, so a
full commit on a band that is not yet live stops at once.

Errors and status
-----------------

============================ ======================== ==================================
Condition                    Seen in                  Result
============================ ======================== ==================================
First-tap word in overrun    ``CTX_STATUS`` [1]       context stops, window cleared
Band reset                   ``CTX_STATUS`` [2] and   running contexts on the band
                             ``BAND_STATUS`` [11:8]   stop, band bits stay until
                                                      cleared
Increment above 20.0         ``CTX_STATUS`` [3]       context does not run
Access ended by a reset,     ring status 0x02         write done once or not at all
or answered late
Unknown command              ring status 0x03         nothing changed
============================ ======================== ==================================

A stopped context stays stopped until a full commit. Only a band reset stops more than one context.

Clocking
--------

================ =========== ======================================================
Clock            Period      Drives
================ =========== ======================================================
``clk_core``     8.5106 ns   slices, arbiter, crossbar, ring reads, core half of
                             the bridge, top registers
``clk_adc``      24.4379 ns  packers and ring writes, asynchronous to the others
``clk_ring``     40 ns       ring node and ring half of the bridge, asynchronous
``scan_clk``     40 ns       every flop in scan shift and capture
================ =========== ======================================================

Each level muxes its functional clocks with ``scan_clk`` in ``rsw_clock_mux``,
selected by ``scan_mode``. The top has one mux for ``clk_core`` (the top registers
and the eight ``B_CLK`` pins), one for ``clk_adc`` (packers and ``A_CLK`` pins)
and one for ``clk_ring``. The slices receive the raw ``clk_core`` and ``scan_clk``
and mux them inside. The ``clk_core`` and ``scan_clk`` roots sit at mid-height in
the middle column, the ``clk_adc`` mux near its west pin and the ``clk_ring`` mux
beside the ring node.

Clock gates (``rsw_clock_gate``, test enable on ``scan_en``) sit in front of large
register groups with a common enable: each context's shadows, each slot's data
register, the FIFO storage, the coefficient staging register and each packer's
word register. Control state is not gated.

Insertion delay is targeted at about 1.8 ns inside the slice and 2.2 ns from the
``clk_core`` port to the slice pins, and the top registers are balanced to
about 4.0 ns, the same as the slice registers. The limits are 2.7 ns within the
slice and 5.1 ns through the hierarchy, and skew is limited to 0.6 ns within the
slice and 0.8 ns through the hierarchy, the offsets below excepted. Port budgets
count from the mean clock arrival, which is then the slices' arrival.

The planned schedule follows. The skew schedule lists each entry with its planned
and routed latency, which must agree within 150 ps.

==================================== ===== ======== ======= ====== ==========================
Pins or group                        Level Clock    Latency Offset Reason
                                                    (ns)    (ns)
==================================== ===== ======== ======= ====== ==========================
slice registers                      slice clk_core 1.8     0      reference
``A_CLK`` of both coefficient banks  slice clk_core 1.5     -0.3   coefficient read into S2
slice ``clk_core`` pins              top   clk_core 2.2            tree to the slices
top registers                        top   clk_core 4.0     0      reference
``B_CLK`` of the eight ring banks    top   clk_core 3.6     -0.4   bank read to capture
packer registers                     top   clk_adc  2.0     0      reference
``A_CLK`` of the eight ring banks    top   clk_adc  1.5     -0.5   hold on port A inputs
ring node and bridge                 top   clk_ring 1.5     0      reference
==================================== ===== ======== ======= ====== ==========================

No offset is planned on the pick loop, whose registers launch and capture on
themselves, nor on the pool-link registers, whose budgets count from the mean
arrival (R13). The ``clk_adc`` and ``clk_ring`` latencies are estimates.

Timing plan
-----------

Budgets are at slow (1.08 V, 125 C) with 5% derate on the SRAM access times. We
take 0.35 ns for clock-to-Q and 0.2 ns for setup of a flop, and the SRAM figures
from the slow Liberty at the expected slew and load. Those three are estimates.

============================================ ============================================= ==============================
Path                                         Arithmetic (ns)                               Left (ns)
============================================ ============================================= ==============================
Bank ``B_CLK`` to DOUT to capture register   8.5106 + 0.4 - 6.62 x 1.05 - 0.2553 - 0.2     1.50 for the DOUT route
                                                                                           (1.10 without the offset)
Queue head to grant to ``B_ADDR``, ``B_MEN`` 8.5106 - 0.4 - 0.2553 - 0.85 (MEN setup)      6.66, of which the 1.3 to
                                             - 0.35                                        1.7 mm route takes about 0.6,
                                                                                           leaving about 6 for logic
Coefficient ``A_CLK`` to DOUT to S2          8.5106 + 0.3 - 5.22 x 1.05 - 0.2553 - 0.2     2.87 for bank select and route
S1 to coefficient bank inputs                8.5106 - 0.3 - 0.2553 - 0.85 - 0.35           6.76
``poolN_ready`` to FIFO read side, credit    8.5106 - 5.53 - 0.2553 - 0.2                  2.53 for port buffer, route
                                                                                           and a few gates
Slice output register to ``poolN_*``         8.5106 - 5.53 - 0.2553                        2.73 for clock-to-Q, route and
                                                                                           port buffer
Pick loop                                    8.5106 - 0.2553 - 0.2                         8.06
Band inputs                                  24.4379 - 11 - 0.7331 - 0.2                   12.5
Register ring in, out                        40 - 16 - 1.2 - 0.2, and 40 - 16 - 1.2        22.6, 22.8
============================================ ============================================= ==============================

The asynchronous crossings are bounded, not cut. Each has a maximum delay of one
``clk_core`` period without clock latency, and no hold check:

* the four Gray pointers with their filled flags (clk_adc to clk_core),
* ``rst_adc_n`` into clk_core, ``rst_core_n`` into clk_ring and ``rst_ring_n``
  into clk_core,
* the bridge request toggle and payload, and the acknowledge toggle and read data.

The bound keeps the Gray bits within one ``clk_adc`` cycle of each other and the
payload ahead of its toggle.

Floorplan
---------

Slice
~~~~~

We count the slice's flops unit by unit at eight contexts.

=============================================================== ==========
Group                                                           Flops
=============================================================== ==========
Shadows (3 + 24 + 13 + 32 + 16)                                 88
Position, increment, band, epoch length and count, status       110
Fetch cursor (position and word within the window)              50
Nine slots of data (32), word pointer (11) and state (2)        405
Slot head and tail                                              8
One context                                                     about 660
Eight contexts                                                  5,290
Requester, picker and credits                                   40
Input registers (fetch word, pointers, configuration, credit)   141
Issue pipeline S0 to S4                                         about 495
Output FIFO and output register                                 about 250
Coefficient staging and control, configuration read data        about 115
Slice                                                           about 6,300
=============================================================== ==========

Every flop is a scan flop with reset (63.5 um2). We take about 10,700 other cells at
about 10 um2, which keeps the slice near 17,000 cells. The cell area is
about 6,300 x 63.5 + 10,700 x 10 = 509,000 um2, an estimate. The two coefficient
banks add 2 x 784.48 x 64.36 = 100,980 um2. Utilization of 53%, counted as cell and
macro area over core area, gives a core of 609,980 / 0.53 = 1,150,900 um2. At
1.5:1 that is sqrt(1.5 x 1,150,900) = 1,314 um wide by 876 um high, about
1,315 x 875 um. Trial synthesis sets ``CONTEXTS`` and the final figure.

``CONTEXTS`` moves the size most. Each context adds about 660 flops and 500 other
cells.

========= ======== ============= ==================== ================
Contexts  Flops    Cell area     Slice outline        Die height
========= ======== ============= ==================== ================
6         5,010    415,000 um2   1,210 x 805 um       3,380 um
8         6,330    509,000 um2   1,315 x 875 um       3,660 um
10        7,650    603,000 um2   1,410 x 940 um       3,920 um
========= ======== ============= ==================== ================

Trial synthesis set ``CONTEXTS`` to 6. At the slow corner the slice came out at
19,987 cells and 4,173 registers with six contexts, 22,706 cells with seven and
25,082 with eight, so six is the count nearest the 17,000 cells of the estimate,
and the slice is still about 18% above it. Each context holds 486 flops, 288 of
them window-slot data, which is more than the plan's count allowed for. The layout
sizes the core from the synthesized area with flops counted as scan cells:
53.00% gives a core of 1,202.88 x 805.14 um (aspect 1.494, within half a row of
1.5). The top's own logic came out at about 8,800 cells against the 14,000
estimated. These figures are from the layout runs recorded in the runs table, and
the outlines at RTL freeze are derived below.

Coefficient bank 0 lies along the north edge (R0, pins facing south) and bank 1
along the south edge (MX, pins facing north), both centered on the FIR datapath
between them. The fetch, pointer, configuration, clock, reset and scan pins are on
the west edge and the pool link on the east edge at mid-height. Signals use Metal1
to Metal5.

Top
~~~

The eight ring banks form a west column of four band pairs, L1 to the north, then
L2, L5 and E6. In each pair, bank 0 lies above (R0) and bank 1 below (MX), with a
70 um channel between them that faces both banks' pins. The channel holds the
packer, the port A registers, the band's grant stage and the DOUT capture
registers. A pair is 2 x 219.77 + 70 = 509.5 um high. Each band's input pins sit on
the west edge at its channel.

A middle column about 250 um wide holds the arbiter queues at mid-height, the
crossbar's return registers beside each slice, the pointer synchronizers, the
configuration bridge and the clock roots, with the ring node at its north end. The
slices are stacked on the east, ``u_slice0`` to the north, with plain channels of
40 um and their pool links at the east edge.

With a 20 um margin on each side, the die is 20 + 685.49 + 250 + 1,314 + 20 =
2,290 um wide and 20 + 4 x 876 + 3 x 40 + 20 = 3,664 um high, about
2,290 x 3,660 um, an estimate that follows the slice. The four pairs take 2,038 um
of the height, so they are spread at a pitch of about 905 um, one beside each
slice. From the queues at mid-height, the farthest grant stage lies about 1.4 mm
away.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The outlines below follow from the frozen RTL and are what the hand-off views give.
Rows are 3.78 um high and sites 0.48 um wide.

The slice's synthesized cells, with every flop counted as its scan cell, take
412,348 um2, and the two coefficient banks 100,978 um2. At 53% the core needs
513,326 / 0.53 = 968,540 um2. At 1.5:1 the height is sqrt(968,540 / 1.5) = 803.6 um,
rounded to 213 rows, 805.14 um. The width is then 968,540 / 805.14 = 1,202.95 um,
rounded to 2,506 sites, 1,202.88 um, so the core is 1,202.88 x 805.14 um (aspect
1.494, utilization 53.00%). A margin of 16 sites and two rows on each side gives a
die of 1,218.24 x 820.26 um. Clock tree, hold and port buffers then raise the
slice's utilization to 57.7% in the routed layout.

The top's core is as wide as a ring bank (685.49 um), the middle column (250 um),
a slice (1,218.24 um) and a 24 um strip east of the slices for the pool-link pins,
2,177.73 um, rounded to 4,537 sites, 2,177.76 um. It is as high as four slices and
three 40 um channels, 3,401.04 um, rounded to 900 rows, 3,402.00 um. A margin of
42 sites (20.16 um) and six rows (22.68 um) on each side gives a die of
2,218.08 x 3,447.36 um, 7.65 mm2.

Power grid
----------

In SG13G2, Metal1, Metal5 and TopMetal2 run horizontally and TopMetal1 vertically.

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
   * - Metal1
     - rails on every row
     - rails in the west and middle columns
   * - Metal5
     - stripes across the coefficient banks' Metal4 supply pins and the cell area
     - stripes across the ring banks' Metal4 supply pins
   * - TopMetal1
     - stripes, which are the slice's supply pins
     - stripes over the west and middle columns only
   * - TopMetal2
     -
     - straps across the whole die, on the slices' TopMetal1 pins

The Metal1 rails reach TopMetal1 through via stacks at each crossing, because
Metal1 and Metal5 run the same way. The top needs TopMetal1 stripes of its own for the
same reason (R7). They stay off the slices, where TopMetal1 is the slice's. Long
vertical buses in the middle column may use the TopMetal1 tracks between the
stripes.

Static IR drop is limited to 3% of 1.2 V (36 mV) per rail. The two levels' drops
add, so each gets 1.5% (18 mV). The slice is measured from its TopMetal1 pins and
the top from its supply pins down to the slice pins.

Scan
----

The design has full scan, shifted by ``scan_clk`` at 25 MHz.

========== ====================== ===================================================
Chains     Flops each (estimate)  Contents
========== ====================== ===================================================
0, 1       about 1,170            flops of the top level
2 to 9     about 3,150            two per slice, slice n on chains 2n+2 and 2n+3
========== ====================== ===================================================

Chains are stitched by location after the first placement. In shift all flops
run on ``scan_clk``, but the domains reach it through different muxes and trees. A
lockup latch is therefore placed wherever a chain changes functional clock domain.
The top's chains are ordered by domain and then by location, so each changes
domain at most twice. A slice has one functional clock, so its chains need none.
The longest chain sets about 3,150 shift cycles, 126 us per load. ``scan_en`` is
distributed by a buffer tree.

Test modes
~~~~~~~~~~

A pattern is shifted in with ``scan_en`` high, one capture edge is pulsed with
``scan_en`` low, and the result is shifted out. Both test modes hold ``scan_mode``
high, so every flop of every domain runs on ``scan_clk`` through its domain's mux
and tree, the reset synchronizers are bypassed, and the functional clocks are held
low. In capture mode every functional path is a ``scan_clk`` path, the crossings
between ``clk_adc``, ``clk_ring`` and ``clk_core`` included, so none of them has an
exception there.

=========== ============= =========== ==================================================
Mode        ``scan_mode`` ``scan_en`` Timed
=========== ============= =========== ==================================================
``func``    0             0           functional paths on the three clocks
``shift``   1             1           chains, from ``scan_in`` through every scan input
``capture`` 1             free, 0     functional paths on ``scan_clk``, the shift edges
                                      around the capture edge, and at the top
                                      ``scan_en`` itself
=========== ============= =========== ==================================================

``scan_clk`` is high for the first 20 ns of its 40 ns cycle. The lockup latches and
the clock gates' test enables rely on that falling edge. The tester drives every
input and strobes every output on ``scan_clk`` with 20 ns on each side of the
cycle, and gives no dead cycle between shift and capture. As for every port budget
here, the 20 ns count from the mean ``scan_clk`` arrival at the registers, not from
the edge at the pin. The tester must therefore hold each input, ``scan_en`` and the
resets included, until that arrival, about 1.1 ns after the pin's edge at the fast
corner and 2.9 ns at the slow one (``runs/downhaul_rsw_capture``). Those are the
reference registers of sign-off's capture runs on release 1.1's top.
``scan_en`` falls at most 20 ns after the last shift edge and must reach every scan
flop's ``SCE`` pin and every clock gate's test enable before the capture edge, and
rises at most 20 ns after the capture edge for the first unload edge. That leaves
40 - 20 - 1.2 = 18.8 ns, less the cell's setup time, for the ``scan_en`` tree at
the slow corner. The tester changes ``scan_en`` no earlier than the clock edge, so
at the fast corner the tree must also be longer than the latest ``SCE`` pin's clock
lag behind the mean register arrival plus the cell's hold time. The top's capture
mode therefore leaves ``scan_en`` free with the tester's 20 ns input delay, and
times its change in that mode alone. The functional and shift modes hold it by case
analysis as before. The slice's port is driven by the top's tree, not by the tester,
so the slice's own capture mode holds ``scan_en`` at 0, as the capture edge sees it.
Its capture view is written without that case analysis, so that it carries the
setup and hold of ``scan_en`` at the slice pin, and the top times the change into
every slice through it.

The ring banks and the coefficient banks are not in the chains. While a pattern
shifts, their enables and addresses come from flops that are shifting, so they read
and write at random, and in the capture edge the ring banks' two ports run on
``scan_clk`` behind different muxes (``A_CLK`` about 0.45 ns ahead of ``B_CLK`` at
the fast corner). Timing is checked at each port's pins, but nothing times a write
on port A against a read of the same address on port B. A pattern generator must
therefore treat the registers that take the banks' read data (the DOUT capture
registers in the bank channels and the slices' coefficient registers) as unknown
sources.

Hold budget
-----------

SRAM input hold is largest at the slow corner (0.89 ns on address and 1.02 ns on
data of the ring bank, about 1.0 ns on the coefficient bank's data, against 0.34 and
0.40 ns at fast). A register beside the macro gives about 0.35 ns of clock-to-Q and
wire, so about 0.7 ns is left.

* Coefficient banks. The 0.3 ns early clock leaves about 0.4 ns, one delay cell
  (about 0.5 ns at slow) on each of the 73 inputs per bank, 146 per slice.
* Ring banks, port A. The 0.5 ns early ``A_CLK`` leaves about 0.2 ns, one delay
  cell on each of the 43 port A nets of a band (address and data shared by its two
  banks, two enables), 172 at the top.
* Ring banks, port B. The grant path runs at least 1 ns through logic and the route
  from the queues, and we count about 8 cells.

That is about 180 delay cells at the top and 146 per slice, at 16.3 um2 each. The
top's cell area is about 265,000 um2 (about 2,340 flops and 11,700 other cells,
an estimate), so the SRAM hold cells take about 1.1% of it and 0.5% of the slice.
The limit is 10% of cell area at each level, and the remainder is left for
ordinary hold repair at the fast corner. A larger ``A_CLK`` offset is the first
remedy if the top's count grows, since port A has about 20 ns of setup slack.

Revision B
----------

Release 2.0 lays both levels out again from the RTL, as revision B, so that a
production tape-out has a clean base layer and the next functional fix can be made
in metal alone. The slice's RTL is the released one. The top's is release 1.1's
patched RTL (the band write-pointer registers and ID 0x52535702). The outline, the
pins and their order are release 1.2's, so chip integration takes revision B as a
drop-in. The floorplan stages place every signal pin from the released layouts'
DEF rather than placing pins again, since the top's new netlist moved 52 of its
171 pins in a first trial.

Spare cells
~~~~~~~~~~~

A spare group holds the gates that the two ECOs so far needed, and a few that any
small logic fix needs.

======================== ===== ==========================================================
Cell                     Count Reason
======================== ===== ==========================================================
``sg13g2_nand2_1``       2     ECO 1's read logic took 14 NAND2 and one NAND3
``sg13g2_nor2_1``        2     ECO 1 took 9 NOR2 to NOR4
``sg13g2_inv_1``         2     a polarity fix, or an inverting output into a NAND or NOR
``sg13g2_mux2_1``        1     a select between an old and a new value
``sg13g2_xor2_1``        1     a compare or a parity term
``sg13g2_a22oi_1``       1     ECO 1 built its read multiplexers from 13 AOI22 and 13 AOI221
``sg13g2_buf_4``         1     a long tap, where ECO 1 needed 68 tap buffers
``sg13g2_dlygate4sd3_1`` 1     a hold fix, the one cell of ECO 2
``sg13g2_sdfrbpq_1``     2     state, the design's own scan flip-flop with reset
======================== ===== ==========================================================

Every input is tied low through the group's own tie cells, at most eight pins
each, so that a metal-only fix cuts a tie net and not a cell. A flip-flop's clock
and reset are tied low too, and it joins no scan chain. Gates and tie cells are
dont_touch. Flip-flops are not, since the tree builder stops on a dont_touch
flip-flop, but like every spare cell they are placed FIRM. A group of this size
serves a fix of the size of ECO 2, or a few gates of logic. A change of the size of
ECO 1 (58 gates and 66 taps) needs several groups and stays an all-layer change.

Each standard cell of a level's own logic must have a whole group within 200 um
(slice) or 250 um (top), Manhattan from the cell's centre to the group's farthest
cell. The groups stand on a checkerboard lattice: points a distance r apart along
both diagonals, whose diamonds of radius r tile the plane, so that any point lies
within r of its nearest lattice point. Legalizing spreads a group's 17 cells over
up to about 30 um in full rows, so r is the reach less 30 um, 170 um in the slice
and 220 um at the top, and each diamond covers 2r^2 of core. The slice's core of
968,000 um2 thus needs at least 17 groups, and the lattice gives 23 once it is
shifted to the offset that leaves the fewest diamonds holding logic. The place stage
then adds a group at the farthest cell that is still out of reach, until none is:
two more in the slice, where groups spread to 46 um in full rows. At the top the
logic lies in the bank column, the middle column and the strip east of the slices,
over about 3.4 mm of height, and the lattice gives 41 groups, with 6 more where a
lattice point falls on a macro or a slice and its group moves to the nearest logic.

The count follows from the area to cover and not from the cells in it. On the final
layouts it comes to 1.36% of the slice's logic cells (1.78% with the groups' tie
cells). The top has fewer logic cells over a larger area, so its share is higher,
4.16% (5.44%), above the 1.5 to 3.5% that we expected (``runs/downhaul_rsw_revb``).

The strip east of the slices holds the pool links' port buffers, and with the
slices' 10 um halo its rows were 13.9 um long, shorter than a spare flip-flop
(16.8 um). Outside each slice's pool pin window those rows now start 4.8 um from
the slice, so a whole group fits beside the port buffers. The pin window keeps the
full halo for the router.

Tie cells
~~~~~~~~~

Synthesis shares one tie cell of each kind among all tied pins, through buffers.
The layout's design repair then gives each tied pin a tie cell of its own: 410 in
the slice and 2,054 at the top in releases 1.0 to 1.2, almost all at the SRAMs'
tied mask, test and delay pins. Revision B gathers the pins again after that repair
and keeps the shared tie cells and their nets from every later step.

* Fanout. A tie cell takes at most 8 pins, the kit's default fanout limit, which
  sign-off applies to every net.
* Reach. A tied pin lies at most 40 um from its tie cell. The tie cell's own
  limit of 0.3 pF would allow over a millimetre of Metal2 (0.17 fF/um) beside eight
  pin loads, so the load does not bind. The reach keeps a tie net within a few rows
  of its pins, where a metal-only fix finds it. A table of the count against the
  reach (``reports/4_place.tie_reach.txt``) shows the low ties of the top at their
  fanout floor from 30 um (192 cells for 1,521 pins), while the high ties fall
  slowly beyond 40 um, so 40 um takes most of the gain. Since the tie must stand
  outside the macro's halo, the pins of one tie lie within 28 um of its first pin
  and the tie goes into the free site nearest to that pin, which was at most 17 um
  away in the recorded runs.

The top then holds 357 tie cells of its logic, under the target of 410, a
fifth of 2,054, and the slice 102 (``runs/release_2_0``). The spare groups' own tie cells are
counted apart.

Slice ports
~~~~~~~~~~~

Every input port of the slice, the clocks aside, drives exactly one buffer.
``buffer_ports`` leaves out the ports under case analysis (``scan_en`` and
``scan_mode``), and a port whose net timed placement has already split among
repeaters, so those get their buffers by hand, behind the scan stitching. The nets
from the ports to their buffers are kept from later repair, and the finish stage
fails on any input port without a single buffer. Revision B's capture mode then
leaves ``scan_en`` free with the tester's 0 and 20 ns, as the top's does, and the
slice's capture view carries the change of ``scan_en`` at its own pin.

Modes in the flow
~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.2 repaired functional hold in the flow, shift hold at the top's
route stage, and capture hold by an ECO. Revision B closes all three in its own
flow. A layout session holds one set of constraints, so after routing a stage opens
the routed design once for each mode, in the order shift, capture, func, extracts
it, repairs hold (and in func also setup and design rules) in that mode alone and
routes what changed. The reports of each mode are then written in a session of
their own, which fails on a negative slack in any mode.

Antennas at the slice edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice abstract carries each pin's gate, diffusion and partial metal areas, so
the top's antenna repair counts the slice's share of every net that crosses its
edge. Revision B's top therefore puts no diode beside every slice input as releases
1.0 to 1.2 did, and repairs antennas from those figures.

Revision B1
-----------

Revision B1 limits each I and Q output of a slice to -127 and 127, so that a
correlator can negate every sample without widening it, and its identity reads
0x52535703. Both changes are made on revision B's routed layouts with its spare
cells, by metal and via masks only: every cell keeps its master and place, and
fill and tie cells stay.

The limit
~~~~~~~~~

A sample is a signed byte. The value -128 (``1000_0000``) is the only one whose
bits 7 to 1 read ``1000000`` with bit 0 low, and -127 is the same pattern with
bit 0 high. Setting bit 0 whenever bits 7 to 1 read ``1000000`` therefore turns
-128 into -127 and leaves every other value, -127 included, as it was:

    bit0' = b0 + b7 * !b6 * !b5 * !b4 * !b3 * !b2 * !b1

Bits 7 to 1 pass unchanged. From the spare mix this takes seven gates for each of
I and Q, four levels deep:

============ ============================= ===================================
Gate         Inputs                        Output
============ ============================= ===================================
NOR2         b1, b2                        low12, both low
NOR2         b3, b4                        low34
NOR2         b5, b6                        low56
NAND2        low12, low34                  any, one of bits 1 to 4 high
NAND2        low56, b7                     none, bit 7 low or bit 5 or 6 high
NOR2         any, none                     hit, bits 7 to 1 read 1000000
MUX2         A0 = b0, A1 = hit, S = hit    bit0', b0 or hit
============ ============================= ===================================

A group holds two NOR2, so each of I and Q takes NOR2 gates from two groups.

Limit cases in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Version 0x03 limits each resampled I and Q output to -127 and 127, where versions
0x01 and 0x02 allow -128. The output is ``v = (acc + 16) >> 5``, so v = floor((acc +
16) / 32), and then v is limited. The sums of interest are:

.. list-table::
   :header-rows: 1

   * - acc
     - v
     - Output in version 0x03
     - Output in versions 0x01 and 0x02
   * - below -4112
     - -129 or less
     - -127
     - -128
   * - -4112 to -4081
     - -128
     - -127
     - -128
   * - -4080 to -4049
     - -127
     - -127
     - -127
   * - 4048 to 4079
     - 127
     - 127
     - 127
   * - 4080 and above
     - 128 or more
     - 127
     - 127

A ring byte holds I in bits [7:4] and Q in bits [3:0], each a signed nibble from -8
to 7. The ``limits`` test drives every band with one constant byte, so that for a
sample x on all eight taps the sum is ``acc = x * S``, where S is the sum of the
branch's eight coefficients (-1024 to 1016). We use these bands:

.. list-table::
   :header-rows: 1

   * - Band
     - Byte
     - I
     - Q
   * - L1/E1
     - 0x87
     - -8
     - 7
   * - L2
     - 0x78
     - 7
     - -8
   * - L5/E5a
     - 0xB9
     - -5
     - -7
   * - E6
     - 0x9B
     - -7
     - -5

Branch 4k carries the k-th tap sum below. With x = -8 (I on L1/E1, Q on L2) the sum
is -8S, and with x = -7 (Q on L5/E5a, I on E6) it is -7S.

.. list-table::
   :header-rows: 1

   * - Branch
     - S
     - acc at x = -8
     - v
     - acc at x = -7
     - v
     - Case
   * - 0
     - 1016
     - -8128
     - -254
     - -7112
     - -222
     - far below the limit (every tap 127)
   * - 4
     - 583
     - -4664
     - -146
     - -4081
     - -128
     - below the limit, and the sum nearest -127 that still rounds to -128
   * - 8
     - 514
     - -4112
     - -128
     - -3598
     - -112
     - exactly -128, lowest sum that rounds to it
   * - 12
     - 511
     - -4088
     - -128
     - -3577
     - -112
     - exactly -128
   * - 16
     - 510
     - -4080
     - -127
     - -3570
     - -112
     - exactly -127, lowest sum that rounds to it
   * - 20
     - 507
     - -4056
     - -127
     - -3549
     - -111
     - exactly -127
   * - 24 to 48
     - 504, 496, 480, 448, 384, 256, 0
     - -4032 to 0
     - -126, -124, -120, -112, -96, -64, 0
     -
     -
     - the values whose bits [7:1] differ from those of -128 in one bit
   * - 52
     - -504
     - 4032
     - 126
     - 3528
     - 110
     - 126, whose bits [7:1] are those of 127
   * - 56
     - -508
     - 4064
     - 127
     - 3556
     - 111
     - exactly 127
   * - 60
     - -1024
     - 8192
     - 256
     - 7168
     - 224
     - far above the limit (every tap -128)

The x = 7 nibbles give the mirror cases: 7 x 1016 = 7112 (v = 222) saturates at 127,
and 7 x -1024 = -7168 (v = -224) saturates at the lower limit. The tap sums are
written with taps moved apart in pairs that cancel, so that the multipliers see
large products of both signs.

Every slice loads the same sixteen sums into its loading bank and swaps banks. Its
context c reads logical band c (physical band c through the reset route) with an
increment of i + k/16 samples, i from 2 to 3 and k odd. Each output moves the branch
by 4k modulo 64, so successive outputs visit all sixteen branches in sixteen
outputs. Once the four streams of a slice have caught up with their writers they
need at most 4 x 40.92 / 2.0625 = 79.4 million outputs a second of the slice's
117.5. With steps near one sample they would need 154 million, fall behind and
fail the bench's check of owed outputs. The test requires at least 32 outputs
from each context, and at least one output at each limit on I and on Q of every
slice, and it reads and checks ``ID`` before and after the streams. The model limits to -127 for ``+version=3`` and to
-128 otherwise, and expects ``ID`` = 0x52535700 plus the version.

The point in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

The fix may sit wherever the eight bits of a sample pass a register boundary. The
slack of revision B's routed slice (func mode, slow corner, its own extraction) at
each candidate point, and the layers of the nets that the fix would reroute:

======================================== ================ ==========================
Point                                    Setup slack (ns) Nets routed above Metal3
======================================== ================ ==========================
Rounding output into stage 4 (S4 D)      3.53 to 4.41     Q bits 0 and 3
Stage 4 into the output queue (S4 Q)     7.05 to 7.14     Q bit 0 (others have
                                                          Metal1-3 buffered copies)
Output queue into the pool register      0.84 to 1.18     none
Pool register to the pool port           1.68 to 1.72     I bit 1, Q bits 0, 3, 4, 7
======================================== ================ ==========================

Four gate levels and wires of 200 to 300 um to the spare groups cost 1 to 3 ns at
the slow corner (2.1 ns in the recorded slice, ``runs/rsw_slice_revb1``), so the pool
register's 0.84 ns does not pay for them. The fix goes between stage 4 and the
output queue, where 7 ns do: the queue's nine entries
take the limited bit 0, and the pool register and port keep their timing. The RTL
change is made at the same point (``limited_i`` and ``limited_q`` into the queue),
so that the netlist stays equal to the resynthesized RTL register by register.

The registers are found by name (``u_fir.s4_i[k]`` and ``u_fir.s4_q[k]``). Bit 0's
output net keeps the scan chain's next input and hands every other load to the
multiplexer. Bits 1 to 7 are read from the register's output net, or from the
output of the buffer that repair put on it where that net runs above Metal3, since
a net that gains a load is routed again in whole. A net gains a load only while it
keeps 8 loads or fewer, the kit's fanout limit.

Spares
~~~~~~

The spares are taken by group, so that the gates of one fix sit together. The
group nearest to the centre of bit 0's loads that has the cells free, with its tie
nets on Metal1 to Metal3, takes the gates of bits 5 to 7, ``hit`` and the
multiplexer. The next group takes the gates of bits 1 to 4, and only ``any`` runs
between the two. A first trial took each gate from the nearest group that had one,
which split each fix over three groups and cost 3.2 ns of slack instead of 2.1.
A used gate's inputs move from the tie net onto the logic nets, and its output gets
a net of its own. Inputs that a gate does not use would stay tied. No flip-flop,
delay cell or buffer is taken, since the fix adds delay on paths with about 5 ns
of setup slack left and hold only grows.

The spares lie 87 to 254 um from the centre of bit 0's loads. The reach of the
spare groups (200 um in the slice) is a rule of revision B's placement, that every
logic cell has a whole group near it. A metal-only change uses groups and does not
need it afterwards, and the spare check reports the reach of the groups left whole
without requiring it.

The identity
~~~~~~~~~~~~

The identity changes from 0x52535702 to 0x52535703, bit 0 of the read value at
address 0. Synthesis folded the constant into the read decode: bit 0 of
``cfg_rdata`` is a NAND4 of the other registers' read terms, and no tie cell or
constant carries the identity's zero, so no tie can be moved. A read of address 0
must set it. One existing net computes the whole term (a read of address 0, which
the identity's one bits use), but it runs on Metal4, so the term is built again
from three nets on Metal1 to Metal3 that compute its parts. The script finds them
by their function over the bridge's address, valid and write registers: it
simulates every net in the read registers' input cones on 4,096 random patterns,
then proves each match over all 16,384 values of those 14 registers
(``flow/revb1/find_nets.py``):

* miss = NAND2(address bits 11 to 2 zero, address bits 1 and 0 zero)
* hit = NOR2(miss, no read)
* bit 0 = MUX2(bit 0 as before, hit; select hit)

The identity thus costs three spares and nine rerouted nets, where a metal-only
change of a tied constant would cost one tie net. The next base-layer revision
makes its version field metal-programmable: each of the field's eight bits comes
from a kept buffer whose input is tied, with a tie-high and a tie-low cell placed
beside it, and the read multiplexer reads the buffers as it reads a register.
Synthesis cannot fold a kept cell, and a new version then moves one buffer input
from one tie to the other on Metal1 and Metal2.

Masks
~~~~~

The change routes on Metal1 to Metal3, with Via1 and Via2. A stage script edits
the netlist of revision B's routed database and removes the wires of the changed
nets. A second session reads the edited DEF, turns every other net into special
wiring with its exact shapes, so that the router keeps it as it is, and routes
the changed nets alone. Their wiring is then put into the edited DEF, which the
finish session reads, checks for antennas and extracts.

At the top every changed net lay on Metal1 to Metal3, so Metal4 and above are held.
In the slice, bit 0 of Q leaves its stage 4 register on a net that ran partly on
Metal4 in revision B, and a net whose loads move is routed again in whole by this
flow. Routing it on Metal1 to Metal3 removes its one Metal4 segment and Via3 cut,
and adds no shape above Metal3. A flow that kept the net's old wires and cut only
its branches to the moved loads could hold Metal4, but the router lays whole nets.
No point in the pipeline with the slack for the fix leaves Q's bit 0 on Metal1 to
Metal3 alone (see the table above).

Sign-off's frozen check holds each level's masks from Metal4 up against the start
DEF, and in the slice it lets that one net's Metal4 and Via3 shapes go. The merged
top, which holds four slices, thus changes Metal1 to Metal4 and Via1 to Via3. The
mask list of the hand-off compares the GDS of both levels layer by layer.

Nets
~~~~

For each of I and Q, seven value nets gain a load, bit 0's net loses its loads,
seven nets are new and each spare taken cuts one tie net at most: 7 + 1 + 7 + 7 =
22, so the slice reroutes at most 44 nets. The identity has three nets that gain a
load, the read register's input net, three new nets and at most three tie nets: at
most 10. These are the sign-off goals ``nets_rerouted``, with no cell added,
removed, resized or moved.

Revision C
----------

Revision C is the 133.33 MHz grade of revision B1: the same function (version
0x03, ``ID`` 0x52535703) laid out again at both levels with ``clk_core`` at 7.5 ns,
as a drop-in for release 2.1. The top keeps release 2.1's ports, pins, pin order
and outline. The slice keeps its ports and outline, and its pins may move where a
path needs it. Any RTL change goes into a patch of its own that touches no bench
file, after the bench and the patches that build its copies are locked.

Targets
~~~~~~~

The limits of ``rsw_slice_revc`` and ``downhaul_rsw_revc`` are revision B1's with
these changes:

================================= ======================= =======================
Figure                            Revision B1             Revision C
================================= ======================= =======================
``clk_core`` period               8.5106 ns               7.5 ns
``clk_core`` setup uncertainty    0.2553 ns (3%)          0.225 ns (3%)
Pool link budgets at the top      5.53 ns                 5.53 ns, not scaled
Ready at the slice, before edge   2.98 ns                 1.97 ns
================================= ======================= =======================

``clk_adc``, ``clk_ring`` and ``scan_clk``, the band and ring budgets, the layers,
cells, IR drop (1.5% per level) and outlines are unchanged. The project's own
targets stay as well: insertion delay 2.7 ns in the slice and 5.1 ns through the
hierarchy, skew 0.6 and 0.8 ns, the skew schedule within 150 ps of plan, and hold
buffers under 10% of each level's cell area. The pool links keep 5.53 ns because
the route across the die to the pools has no flop and does not shrink with the
clock.

Constraints
~~~~~~~~~~~

Only the functional constraints follow the core clock, so revision C has one new
file for each level (``constraints/rsw_slice_revc.func.sdc`` and
``constraints/downhaul_rsw_revc.func.sdc``) and keeps revision B's shift and
capture files. Each new file sets the period once. The setup uncertainty (3%), the
crossing bounds (one core period) and the reset bounds are worked out from it. The
budgets that the top's route and logic set stay as numbers, so the next grade
changes one line in each file. A shared body sourced by each grade's file would
read in sign-off and in the flow, but the flow's timing views copy each mode's
file and drop its driving cells, which a sourced body would bring back.

Slice ports
~~~~~~~~~~~

The slice's budgets come from the top's again, as for revision B: the top's
budget, where the top has one, plus the top's own share between its port or
register and the slice's pin. The shares were measured on release 2.1's routed top
at slow, from the top's mean register arrival, and the slice's needs on release
2.1's routed slice.

==================== ========== ======================= =========== ========= ====== ===========
Ports                Top budget Top share               Slice needs At 8.5106 At 7.5 Slice keeps
==================== ========== ======================= =========== ========= ====== ===========
``pool_ready``       5.53       0.27 planned, 0.36 seen 1.71        5.8       5.8    1.475
``pool_*`` out       5.53       0.27 planned, 0.84 seen 0.77        5.8       5.8    1.475
``fetch_word_*``     none       2.08                    2.54        5.0       4.0    3.275
``fetch_req_credit`` none       1.59                    1.08        5.0       4.0    3.275
``band_wptr_*``      none       1.02                    1.20        5.0       4.0    3.275
``cfg_*`` in         none       3.83                    1.32        5.0       4.5    2.775
``fetch_req_*`` out  none       5.95                    1.01        5.0       6.0    1.275
``cfg_rdata`` out    none       4.04                    0.87        5.0       4.5    2.775
``scan_in``          2.0        3.50                    1.21        5.0       5.5    1.775
``scan_out``         2.0        3.90                    0.94        5.0       5.9    1.375
``rst_core_n``       one period 1.95 of 3.5             0.70        5.0       4.0
==================== ========== ======================= =========== ========= ====== ===========

The fetch, pointer and configuration budgets were 5.0 ns at 8.5106, and scaling
them with the period would give 4.41 and starve the request outputs, whose share
at the top (5.95 ns, most of it the queue's urgency compare) never fitted in 5.0.
They are set from the shares instead, and the scan ports' from the top's 2.0 ns
and its share. The pool budgets stay at 5.8 ns. The top's hold cells on the pool
outputs (0.61 ns) make its share 0.84 ns, so a revision C slice that used all of its
1.475 ns there would leave the top about 0.57 ns short. The closure removes the
cause of those hold cells or sets the slice's output budget to 5.53 ns plus the
measured share (6.37 ns today), in the slice's constraints and configuration.

The trial
~~~~~~~~~

Both levels were synthesized, placed and given their clock trees at 7.5 ns with
revision B1's RTL unchanged and revision B's flow (spare groups, shared ties, port
buffers, hold repair with the tree), through the stage scripts of revision B and
the new constraints (``make revc-trial``, recorded in ``runs/revc_trial``). The
top read release 2.1's slice views, in release 2.1's pins and outline. The trees
follow the planned schedule, so the slack below is that of propagated clocks at
slow, with the derates, the uncertainty, the scan flip-flops and clock gates in
place and parasitics estimated from placement. No detailed routing was started.
Release 2.1's figures are the same classes on its routed layouts at 8.5106 ns with
the flow's own extraction. Sign-off's figures for those layouts differ slightly
(``poolN_ready`` +0.388 ns at sign-off, +0.457 here).

======================================= ============ ======== ========= ====== ======
Path class (setup at slow unless noted) Release 2.1  Trial,   Trial,    Hold   Hold
                                        8.5106 ns    placed   tree      slow   fast
======================================= ============ ======== ========= ====== ======
Slice: ``fetch_word_*`` to the slots    +0.994       +0.129   +0.795    0.374  0.153
Slice: ``fetch_word_*`` to the slot     +0.763       +0.821   +0.174    1.349  0.561
clock-gate enables
Slice: ``pool_ready`` into the slice    +0.788       -0.071   +0.117    0.471  0.139
Slice: output register to ``pool_*``    +1.579       +0.826   +0.709    0.430  0.168
Slice: coefficient ``A_CLK`` to S2      +1.620       +0.444   +0.643    4.843  1.734
Slice: S1 to the coefficient bank       +5.522       +4.542   +4.225    0.224  0.102
inputs
Slice: pick loop                        +1.577       +0.977   +0.992    0.455  0.129
Slice: NCO update                       +0.915       +0.622   +0.595    0.420  0.135
Slice: ``fetch_req_*`` outputs          +2.123       +0.111   +0.156    0.395  0.134
Top: bank DOUT to capture               +1.251       +0.045   +0.292    5.612  2.052
Top: queue and grant to ``B_ADDR``,     +1.051       +0.648   +0.850    1.113  0.384
``B_MEN``
Top: band registers to the bank write   +22.079      +21.784  +21.547   0.184  0.104
port (``clk_adc``)
Top: crossbar                           +2.913       +2.012   +2.733    0.452  0.123
Top: crossbar to the slices'            +3.512       +2.977   +2.623    1.027  0.373
``fetch_word_*``
Top: slices' requests to the queues     +1.512       +0.526   +0.585    0.938  0.363
Top: ``poolN_ready`` into the slices    +0.457       +0.236   -0.267    0.421  0.086
Top: slices to ``poolN_*``              +1.182       +0.825   +0.510    0.320  0.111
======================================= ============ ======== ========= ====== ======

At placement the clocks are ideal and hold is not yet repaired, so its hold
figures are left out. After the tree one more group came within 5% of the period
(0.375 ns): ``fetch_req_tag`` to ``scan_out``, the end of a chain, at +0.297 ns under
the new 5.9 ns scan budget. The top's worst hold is on the banks' write port (+0.184
ns at slow on ``A_MEN`` and ``A_DIN``, with a hold cell already), and every fast
figure stands near the flow's 0.1 ns repair target. Read on release 2.1's routed layouts with revision C's constraints, only
``poolN_ready`` fails: -0.239 ns in the slice and -0.533 ns at the top. The failing
and near classes, their causes and the fixes chosen for the closure follow.

The pool link pair
~~~~~~~~~~~~~~~~~~

Ready and the pool outputs each have 7.5 - 5.53 - 0.225 = 1.745 ns across both
levels. Moving the slices' clock pins later at the top would move slack from the
outputs to ready, so the pair is judged by its sum: +0.243 ns in the trial (-0.267
and +0.510, the top reading release 2.1's slice views) and about -0.33 ns on release
2.1's routed layouts at 7.5 ns (-0.533 and about +0.20). No schedule closes the
routed figure.

In the slice, ``pool_ready`` passes its port buffer, a repair buffer and four gates
(0.74 ns) into the output register's data multiplexer, the credit counter, the
queue's read pointer and its occupancy flags, and ends on scan flip-flops with
0.34 ns of setup. The output registers are also clocked 0.15 ns before the slice's
mean.

The fix is an RTL change of the output stage into a queue of two output registers.
A write pointer names the register that the queue head loads into, and a select
register, the read pointer, names the one on the port. A transfer only advances the
select and sets a registered moved flag, which frees the emptied register and
returns the credit one cycle later. Ready then reaches two flip-flops through one
gate, about 0.6 ns with the setup, against 1.37 ns in the trial's slice, so the
slice gains about 0.8 ns on ready. The outputs gain a 2:1 multiplexer after the
registers and the select's buffer tree, about 0.3 ns. In the trial's terms the pair
then sums to about 0.243 + 0.8 - 0.3 = +0.71 ns, and on the routed figures about
+0.48 ns. The shorter ready path loses about 0.11 ns of hold at fast at both
levels, where the trial keeps +0.139 ns in the slice and +0.086 ns at the top, and
release 2.1's routed top needed two hold cells (0.25 ns) on ``pool3_ready``. With
0.1 to 0.25 ns of hold cells the pair keeps +0.23 to +0.38 ns, which the slices'
clock pins then share between ready and the outputs. Any such delay goes once, at
the top's port. Sizing the pool ports' buffers at both levels (``sg13g2_buf_1`` now,
0.21 ns at the top) adds about 0.1 ns to the output side.

The change keeps the interface. ``poolN_valid`` still comes from a register and
never from ``poolN_ready`` in the same cycle, and a sample moves on valid and
ready at an edge. The credit returns one cycle later, which lengthens the loop from
a pick to its returned credit by one cycle, and the slice still holds at most ten
samples. The closure must show that the loop stays within the 10 credits, so that
the slice still picks one sample a cycle (the workload run's 1000 samples per 1000
cycles). If it does not, the credit returns from the transfer itself, which keeps
the credit counter's four bits behind ready and gives back about 0.3 ns. The NCO
update stays one cycle and the request-to-window latency is not touched.

The bank pair
~~~~~~~~~~~~~

The ring bank's ``B_CLK`` offset o (from the mean register arrival) moves slack
between the grant path into ``B_ADDR`` and ``B_MEN`` and the DOUT capture:

    S_dout = T - U - o - D_dout
    S_addr = T - U + o - D_addr

with T the period, U the setup uncertainty, D_dout the clock-to-DOUT, wire and
capture setup, and D_addr the queue register's clock-to-output, the grant logic,
the 1.3 to 1.7 mm route and the bank's setup. Their sum does not depend on o:

    S_dout + S_addr = 2 x 0.97 x T - (D_dout + D_addr)

The sum is taken bank by bank, since each bank has its own route. In the trial's
tree the smallest is ``u_bank_l2_0``'s, 1.170 ns at its pins' offset, so D_dout +
D_addr = 14.55 - 1.17 = 13.38 ns and the pair alone allows a period down to 13.38 /
1.94 = 6.90 ns. Release 2.1's routed top gives +1.251 and +1.051 ns at 8.5106 (the
worst of any bank on each side), a sum of 14.21 ns and a bound of 7.32 ns. That top
was repaired only to meet 8.5106, and the trial's repair at 7.5 took about 0.8 ns
off the address path alone (a ``nand4_1`` driving 93 fF was rebuilt), so 7.32 ns is
the bound of an address path that was not repaired for it. The DOUT path takes 7.38
to 7.43 ns in both. The closure must keep at least the trial's repair.

The offset stays at revision B's -0.40 ns until global route. The trial's pins came
out at -0.445 to -0.524 ns, within the schedule's 150 ps, which leaves DOUT +0.292
and the address +0.850 ns at the worst banks. Release 2.1's routed paths carried to
7.5 ns give about +0.27 and +0.07 ns, and the address route is long and will lose
more when routed than DOUT, whose capture registers stand in the bank channel. So
no earlier clock is planned now. At global route each bank's offset is set from its
measured slacks, o = -0.40 + (S_dout - S_addr) / 2, and the closure records each
bank's pair.

An earlier ``B_CLK`` adds hold slack at the bank's inputs, where the hold
requirement is largest at slow (0.89 ns on address, 1.02 ns on data), and takes as
much from the DOUT capture, which keeps 5.612 ns at slow and 2.052 ns at fast. At
fast the offset is about 0.06 ns, since the offset's buffers scale unlike the tree,
so the hold figures there move by about 0.06 ns. No delay cell follows at either
corner from an offset within the schedule's range, so the offset costs none of the
10% budget. The trial's hold buffers are 0.13% of the slice's cell area and 1.44% of
the top's (67 and 318 cells). Revision B's top grew from a state like the trial's to
939 hold cells (3.40%) once routed, which the budget still holds.

The slot clock gates
~~~~~~~~~~~~~~~~~~~~

``fetch_word_valid`` and ``fetch_word_tag`` reach the enables of the window slots'
clock gates through eight gates, the last an ``sg13g2_nor2_2`` that drives 0.115 pF
with a 0.73 ns slew (0.59 ns). The gates are clocked 0.70 ns before the slice's mean
(0.89 against 1.60 ns), as the tree puts them near its root, and their gating check
takes 0.35 ns. The trial shows +0.174 ns only because the input budget fell from 5.0
to 4.0 ns with the top's measured share. The fix is sizing and buffering: a driver
for each gate's enable in place of the shared net, and each gate moved beside the
registers that it drives before the tree is built, as the top's flow does. That
takes the slew to about 0.2 ns and saves about 0.35 ns, for about +0.5 ns.

The request outputs
~~~~~~~~~~~~~~~~~~~

``fetch_req_*`` leaves its register through an ``sg13g2_buf_1`` port buffer that
drives 71 fF with a 0.46 ns slew (0.47 ns). With the 6.0 ns budget it keeps +0.156
ns, and the last flop of its chain keeps +0.297 ns to ``scan_out``. A port buffer of four times the drive takes about 0.3 ns off, for about +0.45
ns, and the top's side keeps its +0.585 ns.

Clock tree
~~~~~~~~~~

The insertion and skew targets stay at 2.7 and 0.6 ns in the slice and 5.1 and 0.8
ns through the hierarchy. The project's clock check on the trial's trees, with
parasitics from placement, read 1.683 ns of insertion and 0.132 ns of skew in the
slice, and 3.366 and 0.107 ns at the top's own registers, with the slices' clock
pins at about 1.62 ns (``runs/revc_trial``). The hierarchy's figure needs the
slices' netlists and is taken after routing, at about 1.62 + 1.68 = 3.3 ns. The
schedule is revision B's until global route, where each ring bank's ``B_CLK`` offset
is set from its pair.

Closure
~~~~~~~

Both levels were laid out again from revision C's RTL with their own stage scripts
(``flow/rsw_slice_revc``, ``flow/downhaul_rsw_revc``), and both close at 7.5 ns. The
figures below are the flow's own extraction at slow unless noted, from the layouts
that the flow built in the work tree, the slice at commit 50c9bc5 and the top at
commit 4f50de9 (``make revc-closure``, recorded in ``runs/revc_closure``). Sign-off's figures for the same layouts are in
``runs/rsw_slice_revc`` and ``runs/downhaul_rsw_revc``.

The output stage is the two-entry queue above (``eco/revc.patch``, 93 lines added
and 19 removed in ``rsw_out_fifo``). Measured in simulation, the loop from a pick to
its returned credit takes nine cycles from an empty stage and all ten credits once a
stall has filled it, against eight in revision B1, whose description in Output
credit loop above is one cycle long. The slice still picks one sample a cycle, and
the workload run gives 1000 samples per 1000 cycles. Nine credits would still do,
and eight give 889. After synthesis ``pool_ready`` reaches ``moved`` through one
``and2`` and ``select`` and ``pool_valid`` through one more gate. The storage keeps
its nine entries, of which at most eight are ever occupied (Downhaul-RSW design
review, P3). The project's Murphi models (Fetch protocol models) cover the fetch
protocol and the window pipeline and do not hold the output stage's credit loop.
The stage's assertions and the own tests check it instead.

The fixes that each class needed:

* Slice outline. The synthesized cells grew by the second output register, so the
  floorplan takes release 2.1's die from its routed DEF instead of sizing the core
  for 53%. Utilization is 53.59% of the synthesized cells in the kept outline.
* Slot clock gates. Each gate is moved to the centre of its registers before the
  tree, and an enable net that drives more than one gate gets a buffer at each (one
  such net). The class went from +0.174 ns in the trial to +0.303 ns routed.
* Request and pool outputs. Their port buffers are ``sg13g2_buf_4`` (48 of them).
  The request outputs went from +0.156 to +0.275 ns.
* Pool budgets in the slice. The top's share was measured on revision C's routed
  top: 0.34 ns at most on ready and, with the delay cells described below still in
  place, 0.43 ns on the outputs. The slice's budgets are now 5.53 ns plus those
  shares, 5.9 ns on ``pool_ready`` and 6.0 ns on ``pool_*``, in its constraints and
  configuration. The share meets the condition of N6, 0.43 ns against 7.5 - 0.225 -
  5.53 - 1.09 = 0.66 ns, where 1.09 ns is the slice's routed output path.
* Top pool outputs. The top's hold repair put delay buffers on every pool output
  net, stage after stage, and turned 82 of the 88 port buffers into delay cells,
  although each saved stage read about +0.2 ns of fast hold without them. The
  repair ran with both corners loaded, and it saw misses that a session of one
  corner does not. The pool output nets and their buffers are now held out of the
  top's hold repair, and sign-off judges their hold at each corner. The top's share
  on the outputs fell to 0.16 ns. The ready inputs keep their hold buffers at the
  top's port, two on each, and the slice adds none on ready.
* Bank pairs. At global route, after the first setup repair, each ring bank's
  offset is set to o_now + (S_dout - (S_addr - 0.3)) / 2 from its own slacks. The
  0.3 ns is the gap between the flow's extraction and sign-off's on the grant
  routes, measured at 0.26 to 0.36 ns on two earlier layouts, while DOUT's short
  route to the capture registers in the channel read about the same. A band's two
  banks share a channel buffer, so the channel follows the earlier bank by taking
  delay buffers out or putting them in, and the later bank gets buffers at its own
  pin. A buffer goes in only where it brings the pin nearer its offset. Where the
  channel has no delay left to take out, its banks' offsets are limited to its
  arrival (band l2 here). The planned offsets are written to
  ``6_global.bank_offsets.csv``, and the own clock check holds each bank's routed
  pin within 150 ps of its own.
* Grant path slew. The last gate of a grant path, a ``nand4_1``, drove its 1.3 mm
  route to ``B_ADDR`` with a 2 ns slew at sign-off (1.6 ns of delay), and missed by
  0.10 ns on two layouts while the flow read +0.16 and +0.20 ns. The repairs at
  global route and on the routed design now ask for 0.8 ns of transition at most,
  which buffers such a gate, and the address class came out at +0.374 ns.
* Routed setup margin. The last setup repair on the routed top aims 0.35 ns above
  zero, for the same gap.
* Slice input diodes. Sign-off's antenna check credits a driver's diffusion only
  from the layer where the route joins it. After the routed repair, three nets into
  ``u_slice0``'s ``fetch_word`` pins broke its cumulative rule (up to 438 against
  200) where the flow's check found none. Every slice input whose driver stands over
  100 um away gets a diode beside its pin at global route (419 of them), and the
  routed mode stages repair antennas again. A diode added after routing was joined
  over Metal5 and left one net at 254.

.. list-table::
   :header-rows: 1

   * - Path class (setup at slow)
     - Trial, clock tree
     - Global route
     - Routed
     - Routed hold, fast
   * - Slice: ``pool_ready`` into the slice
     - +0.117
     - +0.258
     - +0.251
     - 0.140
   * - Slice: output register to ``pool_*``
     - +0.709
     - +0.204
     - +0.189
     - 0.172
   * - Slice: slot clock-gate enables
     - +0.174
     - +0.331
     - +0.303
     - 0.454
   * - Slice: ``fetch_req_*`` outputs
     - +0.156
     - +0.456
     - +0.275
     - 0.154
   * - Top: ``poolN_ready`` into the slices
     - -0.267
     - +0.343
     - +0.144
     - 0.177
   * - Top: slices to ``poolN_*``
     - +0.510
     - +0.347
     - +0.411
     - 0.194
   * - Top: bank DOUT to capture
     - +0.292
     - +0.350
     - +0.369
     - 1.944
   * - Top: queue and grant to ``B_ADDR``, ``B_MEN``
     - +0.850
     - +0.430
     - +0.374
     - 0.423

The slice's pair sums to +0.44 ns at its new budgets and the top's to +0.56 ns.
Across both levels, with the multiplexer in the slice's routed paths, the outputs
take 5.53 + 0.17 (top) + 1.09 (slice) + 0.225 = 7.02 ns and ready 5.53 + 0.33 +
1.12 + 0.225 = 7.21 ns of the 7.5 ns period. The trial's plan expected +0.23 to
+0.38 ns on the top's pair once hold cells were counted. On an earlier layout with
the delay cells still in place the top's pair came out at +0.38 ns, and without
them it is +0.56 ns (Downhaul-RSW design review, P6). Ready's fast hold is +0.140
ns in the slice and +0.177 ns at the top.

The bank pairs after routing sum to 0.74 to 1.65 ns, so the smallest pair
(``u_bank_l1_0``) allows a period of (14.55 - 0.74) / 1.94 = 7.12 ns in the flow's
extraction. ``runs/revc_closure`` gives every bank's pair at global route and after
routing, and ``runs/downhaul_rsw_revc`` sign-off's figures.

Revision C1
-----------

Revision C1 is revision C with the register-ring node mended and the top laid out
again. The slice is revision C's, unchanged, and the top keeps release 2.1's ports,
pins, pin order and outline, so release 3.1 is a drop-in for release 3.0. The
version (0x03) and ``ID`` (0x52535703) are unchanged.

Ring node
~~~~~~~~~

A node of the ring can be reset while the node before it keeps sending. Up to
revision C the node counted the first cycle with the frame bit at 1 out of reset as
byte 0, because its output register held no frame, so the tail of a frame cut by
``rst_ring_n`` was forwarded as a frame and decoded from whatever byte came first.
The same happened to a frame whose byte 0 met the reset synchronizer. Revision C1
adds one flip-flop, cleared by the reset and set by any cycle with the frame bit at
0. While it is clear, the node decodes nothing and forwards the frame bit and the
data as 0, so a frame that the node did not see start is dropped whole
(Downhaul-RSW interface, Register ring). The patch is ``eco/revc1.patch``, on
revision C's copy, and touches neither the slice nor the bench.

The band packers take the ``adc_*`` samples in a stream without frames, and the
configuration bridge clears each side from the other's reset flag, so neither takes
its first cycle out of reset as the start of a unit.

Slices' reset route
~~~~~~~~~~~~~~~~~~~

The top's share of the ``rst_core_n`` route is 3.5 ns to each slice's pin, and the
slice keeps ``$core_period - 3.5`` for itself. The top's constraints up to revision
C bounded the port by one core period with ``-from`` and the slices' pins by 3.5 ns
with ``-to`` alone. In sign-off's timer the exception that names the port
outranks the one that names only the pins, so the pins were held to 7.5 ns. The
router's timer took the 3.5 ns bound, so the layouts met it without any check
showing it. ``constraints/downhaul_rsw_revc1.func.sdc`` names the port in the
3.5 ns bound as well. The frozen releases keep their constraints.

Layout
~~~~~~

The top is laid out with revision C's stage scripts (``flow/downhaul_rsw_revc1``
links them) and one change. The tree builder copies the ``clk_core`` mux to split
its load. In the first run the copy came out as ``sg13g2_mux2_1`` beside the mux's
``sg13g2_mux2_2``, fed from a leaf buffer of its own, so revision C's match by
master and input net missed it. The bank branches' root delay (three buffers) then
went in behind the mux alone, and the 774 registers behind the copy ran 0.45 ns
ahead of the rest. The port budgets count from the register nearest the mean
arrival, which lay 0.14 ns after the mean that the slices' clock pins follow, and
the ready ports missed by 0.08 ns after routing. A copy is now any two-input mux
whose inputs and select come through buffers and inverters from the mux's own
sources. ``runs/downhaul_rsw_revc1`` has the figures.
