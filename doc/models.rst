Fetch protocol models
=====================

The slices fetch ring words from the top through a credit-controlled request queue per
slice, a grant per bank and tagged returns that may come back out of order. Each context
tracks its window in nine slots, and a commit fences old fetches with a generation bit. We
checked this protocol in Murphi before writing its RTL, with two models in ``models/``:

* ``fetch_messages.m`` works at the level of messages. Every request, grant, credit and
  returned word is a separate step, taken in any order, so it finds the orderings that no
  cycle-accurate run would try.
* ``window_pipeline.m`` is the slice's window tracking, cycle by cycle, with the fetch
  stages E0 to E5 of the specification (Fetch pipeline), without a bypass.

``make model`` runs both through ``models/run.sh``, outside CI. The script generates each
verifier with rumur, compiles it with ``cc -O2 -mcx16`` and runs it with four threads. A
model fails on any error, on a missing tool and on a run longer than five minutes. Build
output goes to ``build/models/``.

Message model
-------------

Slice 0 is modelled in full. A second slice only sends requests to either bank at the
highest urgency, which is its worst case for slice 0. A slice bids at a bank with the most
urgent entry of its whole queue. One band has two banks (even and odd
words) and a ring of four words addressed by a three-bit pointer with its lap bit. The
ring pointer ranges of the interface (Ring pointer ranges) are kept at that size:

.. list-table::
   :header-rows: 1

   * - d (words)
     - Model
     - Design
   * - readable
     - 1 to 3 (1 to the write pointer before the band is filled)
     - 1 to 1008
   * - ahead of the writer
     - 0 and 7
     - 0 and 2043 to 2047
   * - overrun
     - 4 to 6
     - the rest

The slice under test has one context with two slots and a queue of two entries. Requests may
skip a word, as the requester does for words that no tap uses. Either bank grants whenever
a queue head targets it, and a bank that no head targets may grant either slice's
alternate, its oldest entry for that bank behind a head of the other bank. Full and rate commits, overrun stops, band resets and the writer
move at any step. A bank read returns the ring word together with a flag saying whether
it was written since the band's reset.

A message that a state does not expect stops the run: a word returned to a slot that is
free or valid, a request into a full queue, or a credit above the queue size. The checks
are:

* ownership: every in-flight or stale slot has exactly one request or returned word with
  its tag, and no other slot has one,
* data: a slot is written only by a word of the current generation, and the word is the
  one its request named and was written since the band's reset,
* order: the context consumes its words in address order, skipping at most the words the
  requester skipped,
* credits: credits, queue entries and credits on their way back always add up to the
  queue size,
* arbitration: a queue head loses at most one grant before it is served,
* deadlock: every reached state has a step that changes it.

Pipeline model
--------------

One context with nine slots and three words under the taps, the slice's credit counter
(six), the request register, the six-entry arbiter queue, the bank, capture and crossbar
registers, and the credit pulse and its slice input register. One rule is one core
cycle. Its inputs are whether the next word is readable, whether the bank grants the queue
head (contention), a commit or stop, and for a slow context whether the pick moves by zero
or one word. A context is either slow (zero or one new word per output, no skipping) or
fast (four words per output, one of them skipped).

The stages follow the specification. The request launches at E0, is written to the queue at E1, is
granted and read at E2, is captured at E3 and loads the crossbar register at E4. That
register drives the slot write directly, so the word is in its slot at E5 and the pick can
use it in the next cycle. A commit of the context wins over its pick in the same cycle. Words are stored
relative to the context's position, which keeps equal windows as one state.

Besides the checks above, the model asserts that a pick only uses slots that are valid and
that its taps are the next words in address order. The throughput
check is an invariant: after a full commit of a slow context, with every word readable, no
contention and no further commit, the context picks in every cycle from the twelfth cycle
on. The liveness check is that every
stale slot drains.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time (4 threads)
     - Result
   * - ``fetch_messages.m``
     - 1 context, 2 slots, queue of 2, 2 requesters, 2 banks
     - 9,021,288
     - 57 s
     - no error
   * - ``window_pipeline.m``
     - 1 context, 9 slots, 3 tap words, queue of 6
     - 136,422
     - 7 s
     - no error

What the models leave out
-------------------------

* The pipeline model grants the queue head only. Alternates reorder the words of one
  context only under contention, which the throughput check excludes, and the message
  model checks ownership and data with returns in any order.

* Two contexts per slice in the message model. With two contexts of two slots each and a
  queue of three, the run passed 48 million states without error when it was cut at five
  minutes, and two contexts of one slot each passed 46 million. Contexts share only the
  queue and the credits, which the competing slice already loads, so we kept one context.
* The competing slice is a source of requests, not a second copy of slice 0. Its own
  correctness is that of slice 0.
* The ring guard is assumed, not counted. The writer does not move while a queued request
  names the oldest word of the ring, which stands for a queue head being read within the
  guard (16 words, 184 core cycles). Counterexample 3 shows why this needs a bounded wait.
* Commits wait until the words dropped by the previous commit have drained. Commits come
  from ring writes, at least one frame (about 90 core cycles) apart. Stops are not
  restricted, and counterexample 2 covers two fences in a row.
* In the pipeline model a head loses at most one grant in a row (the arbiter's bound with two
  slices). The output FIFO, the pool link and the picker's round-robin among contexts are
  left out, so the output credit is taken as always available.
* Band resets cross into clk_core in one step. The synchronizer and the hold on the pointer
  path are left to the clock-domain checks.
* Four slices on one bank are not modelled. With aging a head loses at most three grants
  there, which we argue but did not check.

Counterexamples and the rules they set
--------------------------------------

Each was found on an earlier version of a model, and each becomes a testbench run.

1. Stop without drain (message model, 8 steps). A context requests word 0 into slot 0, the
   band is reset and the stop frees slot 0 without changing the generation, the bank reads
   the word and it returns with the context's generation into a free slot. Rule: an overrun
   or band-down stop drops the window like a commit does (rule A below).
   Test: reset ``rst_adc_n``, and in another run overrun a context, while the context has
   words in flight, then recommit it and check every later sample against the reference
   model.

2. Two fences with a one-bit generation (message model, 12 steps). A request of generation
   0 waits behind the competing slice's requests for the same bank. A stop that flips the generation and a
   rate commit that flips it back follow, and the old word returns with a matching
   generation. With the slot claimed again it would be taken as the new word. Rule: a slot in
   flight at a fence stays claimed until its own word returns (rule A).
   Test: a rate commit followed by a full commit, and a commit followed by a band reset,
   while a word of the context is held in the arbiter queue by contention.

3. Starved queue head (message model, 8 steps). Slice 0's head waits for bank 0 at urgency
   0. The competing slice queues two urgent requests for bank 0 and wins both grants, and it
   can go on winning for as long as it sends them. The urgency is sampled when the request is
   made and does not rise while the head waits, and the slice's later, more urgent requests
   queue behind it. Rule: a head that has lost a grant outranks every urgency (rule C).
   Test: four slices on one band, three far behind the writer and one close to it, measuring
   the longest wait of any queue head.

4. Slice input register on the returned word (pipeline model, 19 cycles). With
   ``fetch_word`` registered again at the slice input, the slot is written one edge after
   E5 and a slot turns around in ten cycles (one free, six in flight, three under the taps),
   so nine slots give nine picks in ten cycles at one new word per output. Rule: the
   crossbar register writes the slot directly (rule D), or the context gets ten slots.
   Test: a single stream at step 4 must pick in every cycle after warm-up.

5. Drop wins over a same-cycle return (pipeline model, 8 cycles). A word for an in-flight
   slot sits in the crossbar register when a rate commit drops the window. If the drop
   marks the slot stale, its word has already gone and the slot never drains, which stops
   the context's requests once allocation reaches it. Rule: the slot write is applied first
   and the drop then frees the slot (rule B).
   Test: commit a context in the cycle its word reaches the slice, then check that it keeps
   streaming.

The resulting rules for the specification and the RTL:

A. A slot is free, in flight, valid or stale. A full commit, a rate commit, an overrun stop
   and a band-down stop all drop the window in the same way: in-flight slots become stale,
   valid slots become free, and fetching restarts at the position. Commits also flip the
   generation. A stale slot is not allocated. Its word is dropped on return, whatever its
   generation, and the slot becomes free. A word for an in-flight slot must carry the
   current generation, and a word for a free or valid slot is an error.
B. When a slot write and a drop of the same context fall in one cycle, the slot ends free.
   A commit and a pick of one context in one cycle: the commit wins.
C. At each bank a slice bids with the highest urgency among all entries of its queue, and a
   head that has lost a grant at its bank counts above every urgency until it is served.
   Round-robin decides among equal bids. With two slices on a bank a head loses at most one
   grant.
D. ``fetch_word`` is not registered again in the slice. The crossbar register (E4) writes
   the slot, checking the generation on the way, so the word is valid at E5.
E. A request spends one credit at E0. The credit comes back as a pulse registered at E2,
   reaches the slice input register at E3 and is counted at E4, so the next request on it
   can launch at E5. The slice starts with six. Requests still queued for a band that was reset are served as usual,
   and their words are dropped at the stale slots.
