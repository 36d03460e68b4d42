Downhaul-RSW interface
======================

Downhaul-RSW (top module ``downhaul_rsw``) writes four front-end sample bands into
ring buffers and resamples them, through a polyphase filter, into one output stream
for each of four correlator pools. This note gives what is seen at the ports and in
the registers, fully enough to build a reference model and a testbench from it. The
slice ``rsw_slice`` has its own ports, which are listed at the end for integration.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 117.5 MHz (8.5106 ns), 133.33 MHz (7.5 ns) in revision C
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_adc``
     - in
     - 1
     - 
     - 40.92 MHz sample clock (24.4379 ns), asynchronous to ``clk_core``
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - sample-clock reset, active low
   * - ``adc_l1``, ``adc_l2``, ``adc_l5``, ``adc_e6``
     - in
     - 8 each
     - clk_adc
     - one sample per clock and band: bits [7:4] I, bits [3:0] Q, each a signed
       two's complement number from -8 to 7
   * - ``poolN_valid`` (N = 0 to 3)
     - out
     - 1
     - clk_core
     - an output sample is offered
   * - ``poolN_ctx``
     - out
     - 4
     - clk_core
     - context that produced the sample
   * - ``poolN_epoch``
     - out
     - 1
     - clk_core
     - first sample of an epoch of that context
   * - ``poolN_i``, ``poolN_q``
     - out
     - 8 each
     - clk_core
     - resampled I and Q, signed two's complement
   * - ``poolN_ready``
     - in
     - 1
     - clk_core
     - the pool accepts the offered sample
   * - ``clk_ring``
     - in
     - 1
     - 
     - 25 MHz register-ring clock (40 ns), asynchronous to the others
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - register-ring reset, active low
   * - ``reg_ring_in_data``, ``reg_ring_in_frame``
     - in
     - 8, 1
     - clk_ring
     - ring byte and frame bit from the previous node
   * - ``reg_ring_out_data``, ``reg_ring_out_frame``
     - out
     - 8, 1
     - clk_ring
     - ring byte and frame bit to the next node
   * - ``scan_clk``
     - in
     - 1
     - 
     - 25 MHz scan shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` for every flop and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 shifts the chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10 each
     - scan_clk
     - ten scan chains; ``scan_out`` is 0 in functional mode before scan insertion

In functional operation ``scan_mode`` and ``scan_en`` are 0.

Samples and the ring
--------------------

Each band keeps a ring of 1024 words of four samples (4096 samples, 100.1 us). While
``rst_adc_n`` is high, the byte on each ``adc_*`` port is taken at every rising edge
of ``clk_adc``. The first byte taken after a reset is sample 0 of that band: when
``rst_adc_n`` rises between edges k-1 and k, the byte present at edge k+2 is sample 0.
Sample n lies in ring word n/4 (integer division), in byte n mod 4 of that word. We
write sample positions as 13-bit numbers, an 11-bit word pointer (10 address bits and
a lap bit) and two bits of sample within the word, so they wrap at 8192 samples.

The write pointer of a band counts the words that are completely written. A context
reads only words that are behind the write pointer and no more than 1008 words
behind it, so a word is never read after it has been overwritten (the guard is 16
words, or 1.56 us at 40.92 MSa/s: 184 core cycles at 8.5106 ns and 208 at 7.5 ns).

Resampling
----------

Each slice holds ``CONTEXTS`` contexts (6 in this design), numbered from 0. A running
context has a 37-bit position p (13 integer bits as above and 24 fraction bits), an
increment s (8 integer bits and 24 fraction bits, at most 20.0 samples), a logical
band and an epoch length L. For each output k, counted from 0 at the last full
commit:

* n = floor(p) is the first of eight input samples x[n] to x[n+7] of the band,
* b = bits [23:18] of the fraction of p selects the branch,
* for each of I and Q, ``acc = sum over t = 0..7 of c[b][t] * x[n+t]``, where c[b][t]
  is the signed 8-bit coefficient of tap t of branch b,
* the output is ``(acc + 16) >> 5`` (arithmetic shift), limited to -127 and 127 in
  version 0x03 and to -128 and 127 in versions 0x01 and 0x02,
* the epoch flag is 1 when k is a multiple of L (L = 0 means 65536),
* then p = p + s, modulo 2^37.

A context's outputs leave in order, and the pool link marks each with its context
number. Outputs of different contexts of one slice may interleave in any order, and
the order among them is not part of the interface. Every sample of a context that is
emitted is exactly the value above.

A slice offers at most one sample per core cycle. It offers one every cycle while at
least one enabled context has its next eight samples readable, its pool keeps
``ready`` high, and the contexts that issue need on average at most one new ring
word per output (a step of at most four samples), without contention for their
band's banks. The plan derives these conditions.

The running contexts of a slice share its outputs. While the pool keeps ``ready``
high and the running contexts keep to the capacity rules (Downhaul-RSW plan, Stream
capacity and fairness: at most 1.75 words a cycle from each band, one request and one
output a cycle from each slice, 0.4375 words a cycle from one slice on one band, and a
commit at most 992 words behind the writer, with each context counted at its
real-time rate, also while it catches up), each running context receives, in any
span of 1000 core cycles or more in which no context of the slice is committed, and
at any ``clk_core`` period from 7.5 to 8.5106 ns, at least the smaller of two
counts, less one sample for the edges of the span:

* half of an equal share, that is the cycles of the span divided by twice the
  number of running contexts in the slice, rounded down,
* its real-time count, that is four samples for each word that the writer of its
  band completes in the span, divided by its step and rounded down, where the last
  six of those words are left out, since they may still be passing the pointer
  synchronizer, the fetch and the held samples.

A context that keeps pace with its writer needs only its real-time rate (40.92 MSa/s
divided by its step), which can be less than half of an equal share at the shorter
periods, and it leaves the rest of its share to the others. Which context takes a
given cycle is not specified.

Ring pointer ranges
-------------------

For a running context let w be the word that holds x[n] of its next output, and
d = (write pointer - w) mod 2048.

.. list-table::
   :header-rows: 1

   * - d
     - State
     - Outcome
   * - 1 to 1008 (before the band is filled: 1 to the write pointer)
     - readable
     - the output is issued once every word under its taps is behind the writer
   * - 0, or 2043 to 2047
     - ahead of the writer
     - the context waits; this is not an error
   * - every other value
     - overrun
     - the context stops, sets ``overrun`` in its status and emits nothing more until a full commit

A band is filled once its writer has completed 1008 words since its last reset of
``clk_adc``. A reset of ``clk_core`` alone does not clear it. Until
then every distance above the write pointer (other than 2043 to 2047) is an overrun,
so no context reads a word that was not written since the reset.

Pool link
---------

A sample moves when ``poolN_valid`` and ``poolN_ready`` are both 1 at a rising edge of
``clk_core``. Once ``poolN_valid`` is 1 it stays 1, with ``ctx``, ``epoch``, ``i`` and
``q`` unchanged, until the sample moves. ``poolN_valid`` does not depend on
``poolN_ready`` in the same cycle. The slice holds at most ten samples picked but not
yet moved, and picks nothing while ten are held. While ``rst_core_n`` is low
``poolN_valid`` is 0.

Register ring
-------------

The ring is a chain of nodes clocked by ``clk_ring``. This block forwards every byte
and frame bit from its input to its output one ``clk_ring`` cycle later, and changes
only bytes 14 to 18 of a frame addressed to it. A frame is a run of consecutive
cycles with the frame bit at 1. Byte 0 is the first such cycle after a cycle with the
frame bit at 0.

.. list-table::
   :header-rows: 1

   * - Byte
     - Sent by the host
     - Leaves this node as
   * - 0
     - node address; this block is 0x52
     - unchanged
   * - 1
     - command: 0x01 write, 0x02 read
     - unchanged
   * - 2, 3
     - register address, high byte first
     - unchanged
   * - 4 to 7
     - write data, high byte first (any value for a read)
     - unchanged
   * - 8 to 13
     - any value (time for the access)
     - unchanged
   * - 14
     - 0x00
     - status: 0x01 done, 0x02 lost, 0x03 unknown command
   * - 15 to 18
     - any value
     - for a completed read, the register value, high byte first; else unchanged

A write or read is started when byte 8 of a frame addressed to this block arrives with
a known command. It is carried out exactly once or not at all. Status 0x01 means it
was carried out (and for a read, that bytes 15 to 18 hold the value). Status 0x02
means that a reset of either side ended the access before the answer, or that the
answer was late; a write that reports 0x02 may or may not have been carried out,
except that a write is never carried out twice, nor later than 50 ns after the reset
that ended it was asserted. Status 0x03 is given for an unknown command, and nothing is changed. A frame that
ends before byte 8 starts nothing. A frame that ends between byte 8 and byte 18 still
starts its access, and its answer is lost. Bytes after byte 18 pass unchanged.
Frames for other addresses pass unchanged. Frames follow one another at a gap of at
least one cycle.

While ``rst_ring_n`` is low, ``reg_ring_out_data`` and ``reg_ring_out_frame`` are 0.
A frame that is cut by the reset, also one whose first bytes meet the node's reset
synchronizer, is dropped whole: nothing more of it leaves the node and none of it is
decoded. The output stays 0 for up to three ``clk_ring`` cycles after ``rst_ring_n``
rises. A frame whose byte 0 arrives in those cycles can be cut by the reset and is
then dropped whole. A later frame is taken.

While ``rst_core_n`` is low, frames still pass, and an access to this block answers
0x02 and changes nothing (an unknown command still answers 0x03). An access whose
byte 8 arrives within four ``clk_ring`` cycles after ``rst_core_n`` rises either
answers 0x02 and changes nothing, or is carried out. A later access is carried out.

Registers
---------

Addresses count 32-bit registers. Bits [15:12] select the unit: 0 is the top, 1 to 4
are slices 0 to 3 (the slice on pool link N is unit N+1). Reads of unmapped addresses
return 0, and writes to them change nothing. Bits outside a register's fields read 0,
and writes to them are ignored. Write-only registers read 0. Every register is in the
``clk_core`` domain and is reset by ``rst_core_n``.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x52535703
     - block identity (0x525357) in bits [31:8] and the version in bits [7:0]
   * - 0x0001
     - ``BAND_ROUTE``
     - RW
     - 0xE4E4E4E4
     - bits [8N+7:8N] route slice N: its logical band k reads physical band
       bits [8N+2k+1:8N+2k] (0 L1/E1, 1 L2, 2 L5/E5a, 3 E6)
   * - 0x0002
     - ``BAND_STATUS``
     - RO, W1C
     - 0
     - [3:0] band live, [7:4] band filled, [11:8] band was reset, set once as the band
       goes down (a write of 1 clears it, also while ``rst_adc_n`` is still low)
   * - 0x0004 to 0x0007
     - ``BAND_WPTR_L1``, ``BAND_WPTR_L2``, ``BAND_WPTR_L5``, ``BAND_WPTR_E6``
     - RO
     - 0
     - physical band b at 0x0004 + b: [10:0] write pointer (word pointer with lap
       bit, as in ``CTX_POS_INT`` [12:2]), [16] band live, [17] band filled

A band is live from the first write pointer published after its reset. A change of
``BAND_ROUTE`` takes effect in the cycle after the write. It must only be changed while
no running context uses a logical band whose entry changes, since such a context
would see another band's pointer.

``ID`` reads 0x52535701 in version 0x01, 0x52535702 in version 0x02 and 0x52535703
in version 0x03. Version 0x01 of the block has no ``BAND_WPTR`` registers, and reads
of 0x0004 to 0x0007 return 0 there.

Band write pointers
~~~~~~~~~~~~~~~~~~~

``BAND_WPTR_*`` return the write pointer of a physical band as the core domain holds
it. The slices compare their contexts with the same pointer two core cycles later,
through the pointer routing and their input registers. Bits [16] and [17]
read as the band's bits in ``BAND_STATUS`` [3:0] and [7:4] would in the same cycle.

A read loads ``cfg_rdata`` at a rising edge T of ``clk_core``. The pointer in it is
the one that the band's writer had published when the first synchronizer stage
sampled it at edge T-5. The Gray pointer's wires to that stage are bounded to one
core period by the constraints, so the value read is at least 5 and at most 6 core
cycles old at edge T. The writer publishes a new pointer at most once in four
``clk_adc`` cycles (11.5 core cycles), so the value read is the writer's pointer at
edge T-5 or the one before it. Seen from the ring, the value read is the writer's
pointer at the ``clk_ring`` edge that takes byte 8 of the read frame, give or take
one word.

``live`` is set one core cycle after the first non-zero pointer of the band since the
last reset of ``clk_adc`` or ``clk_core``, and ``filled`` no earlier than one cycle
after ``live``. A read can therefore return a non-zero pointer with ``live`` at 0
once, right after a reset.

The edges in the table count from the first rising edge of ``clk_core`` that samples
the reset's change at the synchronizer: the reset synchronizer of ``clk_core`` for
``rst_core_n``, and the pointer synchronizer for ``rst_adc_n``, which the reset
reaches through the writer's ``running`` flag. The reset's wires from its port can
put that one to three edges after the port's change.

.. list-table::
   :header-rows: 1

   * - Event
     - ``BAND_WPTR`` of the band
   * - ``rst_adc_n`` falls
     - in a ``cfg_rdata`` loaded from the fifth edge at the latest, the register
       reads 0 (pointer, ``live`` and ``filled``) until the writer publishes its
       first word after the release
   * - first word after ``rst_adc_n`` rises
     - the pointer reads 1, then counts on, with the age above; ``live`` follows one
       cycle later, and ``filled`` once 1008 words are written
   * - ``rst_core_n`` low
     - no access is carried out (the ring node answers 0x02)
   * - ``rst_core_n`` rises
     - the synchronizers restart from 0. The pointer is valid in a ``cfg_rdata``
       loaded from the 8th edge. ``live`` follows one cycle after the first
       non-zero pointer and ``filled`` one cycle after ``live``, so from the 9th and
       10th edge when the writer's pointer is not 0. When it is 0 (a multiple of 2048
       words) they wait for the writer's next word, up to about the 22nd edge. The
       bridge carries out no access that loads ``cfg_rdata`` before the 12th edge,
       so such an access reads a valid pointer. ``filled`` reads 1 again if the
       writer had filled the band, since a reset of ``clk_core`` alone does not
       clear it

A reset of ``clk_adc`` that falls while ``rst_core_n`` is low, or before the fourth
edge after it rises (counted as in the table), may leave ``BAND_STATUS`` [11:8] at 0.

Context registers
~~~~~~~~~~~~~~~~~

Context c of a slice lies at slice offset ``c << 8``. Registers 0x00 to 0x04 are
shadows: a write changes only the shadow, and a commit copies it to the running
context at a pick boundary. A read returns the shadow.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTX_CTRL``
     - RW
     - 0
     - [0] enable, [2:1] logical band
   * - 0x01
     - ``CTX_POS_FRAC``
     - RW
     - 0
     - [23:0] fraction of the position
   * - 0x02
     - ``CTX_POS_INT``
     - RW
     - 0
     - [12:0] integer position: [12:2] word pointer with lap bit, [1:0] sample
   * - 0x03
     - ``CTX_INCR``
     - RW
     - 0
     - [31:0] increment, 8 integer and 24 fraction bits
   * - 0x04
     - ``CTX_EPOCH``
     - RW
     - 0
     - [15:0] epoch length in outputs, 0 for 65536
   * - 0x05
     - ``CTX_COMMIT``
     - WO
     - 
     - [0] full commit, [1] rate commit; [0] wins if both are set, neither does nothing
   * - 0x06
     - ``CTX_STATUS``
     - RO
     - 0
     - [0] running, [1] overrun, [2] band reset, [3] increment too large

A full commit loads position, increment, band, enable and epoch length, sets the
output count to 0 and clears the status. The context runs if enable is 1 and the
increment is at most 0x14000000 (20.0 samples); with a larger increment it sets
status bit 3 and does not run, whatever enable is.

A rate commit loads only the increment. Position, output count, band, epoch length
and status are kept, so a Doppler update does not move the code phase. An increment
above 20.0 samples stops the context with status bit 3. It sets bit 3 also on a
context that is not running, which stays stopped. A rate commit never restarts a
stopped context.

Either commit discards the words that the context has fetched or has in flight, and
fetches again from the current position, so no output after the commit uses a word
fetched under the old settings. Outputs picked before the commit still leave, in order.

A running context stops, and clears ``running``, on an overrun (bit 1) or when its
band goes down for a reset of ``clk_adc`` (bit 2). A context committed with enable 1 and a legal
increment while its band is down stops at once with bit 2. It stays stopped until a full commit.

A rate commit with an increment above 20.0 samples that lands in the first core cycle
in which a running context sees its band down acts first. It alone stops the context,
and the status reads 0x8. A later rate commit finds the context already stopped by the
band, and bits 0 to 2 read 0x4.

Coefficient registers
~~~~~~~~~~~~~~~~~~~~~

Each slice has two coefficient banks of 64 branches, one serving the filter while the
other is loaded. Both start with unknown content at power-up, and bank 0 serves after
reset. A reset of ``clk_core`` keeps the content of both banks, except the loading bank
when the reset meets a ``COEF_WRITE`` in progress.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0xA00
     - ``COEF_LO``
     - RW
     - 0
     - taps 0 to 3 of the staged branch, tap t in bits [8t+7:8t]
   * - 0xA01
     - ``COEF_HI``
     - RW
     - 0
     - taps 4 to 7, tap t in bits [8(t-4)+7:8(t-4)]
   * - 0xA02
     - ``COEF_WRITE``
     - WO
     - 
     - [5:0] branch: writes ``COEF_HI`` and ``COEF_LO`` as one word to the loading bank
   * - 0xA03
     - ``COEF_CTRL``
     - RW
     - 0
     - read: [0] serving bank, [1] swap pending; write [1] = 1 requests a swap
   * - 0xB00
     - ``SLICE_INFO``
     - RO
     - CONTEXTS
     - [3:0] number of contexts

A swap takes effect within four core cycles of the write, also while no output is
picked, so a later ring access reads swap pending as 0. Every output picked before
it uses the old serving bank for all its taps, and every output picked after it the
new one. A coefficient write always goes to the bank that is not serving when the
write is made. Where a write meets a read of the same bank (outputs still in flight
after a swap), the read goes first and the write follows within two cycles. Writes
on the ring are far further apart than that.

Resets
------

All resets assert asynchronously and release through a two-flop synchronizer in each
domain. ``scan_mode`` bypasses the synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Seen by the other domains
   * - ``rst_core_n``
     - 240 ns
     - slices, arbiter, crossbar, pointer synchronizers, registers, the core half of
       the configuration bridge; pool links offer nothing
     - the ring node answers 0x02 for accesses to this block while it lasts
   * - ``rst_adc_n``
     - 100 ns
     - the band packers and write pointers; ``adc_*`` is ignored
     - every band goes down: its running contexts stop with status bit 2, and the
       others keep their status. ``BAND_STATUS`` bit 8+b is set, and the band is live
       again at its first pointer after release
   * - ``rst_ring_n``
     - 240 ns
     - the ring node and the ring half of the bridge; the ring output is 0
     - an access in flight is ended; the core half is cleared and never replays it

The minimum lengths cover six cycles of ``clk_ring`` for ``rst_core_n`` and
``rst_ring_n``, and four cycles of ``clk_adc`` for ``rst_adc_n``.
A reset of one domain reaches the others only as a synchronized, synchronous clear,
so live logic in a running domain never changes in the middle of a cycle.

Slice ports
-----------

The slice is placed four times. Its ports are on ``clk_core`` or static in
functional mode, and on ``scan_clk`` in scan shift. They are:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``scan_clk``, ``rst_core_n``, ``scan_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - two scan chains
   * - ``fetch_req_valid``
     - out
     - 1
     - a word request, from a register
   * - ``fetch_req_band``
     - out
     - 2
     - logical band
   * - ``fetch_req_word``
     - out
     - 11
     - word pointer with lap bit (bit 0 selects the bank of the band)
   * - ``fetch_req_tag``
     - out
     - 9
     - context [8:5], slot [4:1], generation [0]; returned with the word
   * - ``fetch_req_urgency``
     - out
     - 3
     - the requesting context's distance behind the writer, bits [9:7] of d
   * - ``fetch_req_credit``
     - in
     - 1
     - one queue entry was freed; the slice starts with six credits
   * - ``fetch_word_valid``, ``fetch_word_data``, ``fetch_word_tag``
     - in
     - 1, 32, 9
     - a returned word and its tag, from a register
   * - ``band_wptr_value``
     - in
     - 44
     - write pointer of logical band k in bits [11k+10:11k]
   * - ``band_wptr_live``, ``band_wptr_filled``
     - in
     - 4, 4
     - logical band k is live, has been filled
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - one register access in the slice, for one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - read value, from a register, valid the cycle after a read and held
   * - ``pool_valid``, ``pool_ctx``, ``pool_epoch``, ``pool_i``, ``pool_q``, ``pool_ready``
     - out, in
     - 
     - the pool link

Requests from one slice are answered in any order. Each bank of a band grants one
request a cycle. Among the slices whose queue head targets the bank, a head that has already lost
a grant at that bank goes first. Otherwise the bank grants the slice whose queue holds
the highest urgency in any of its entries, round-robin among equal urgencies, so two slices that meet on one bank are served in turn. A bank
that no queue head targets grants instead the oldest request behind a head of another
bank, from a slice whose head was not granted in that cycle. A slice receives at most
one word a cycle. Without contention
a word arrives on ``fetch_word_*`` four cycles after its request leaves the slice, and
the slice drops every word that returns for a window that a commit or stop has
discarded. Its slot stays reserved until that word has returned.
