Downhaul-RSW design review
==========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Findings R1 to R13 come from
that review and C1 to C4 from a second pass over the revised plan. Every finding
below was accepted and the plan changed as stated. Bench runs are named by their
``test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Thirty-two contexts on L1 that read every word need 327 Mword/s from two banks
       that give 235 Mword/s, so all of them fall behind and overrun about 350 us
       after the start.
     - Serious
     - Fetch only the words under a coming tap, and state the per-band capacity by
       step with the fairness rule and the lag argument (Downhaul-RSW plan, Stream
       capacity and fairness). A bank that no queue head targets grants a queued
       alternate, because with heads alone the contention run delivered 1.54 words
       a cycle where its streams needed 1.74.
     - bench run test=contention, at and just over the capacity, and
       test=workload
   * - R2
     - A lone E6 stream at step 4 with six slots frees a slot at pick k, needs the
       replacement at pick k+4 and gets it seven cycles later, so it issues 571
       samples per 1000 cycles.
     - Serious
     - Nine slots (three under the taps, six in flight), and the conditions for one
       sample per cycle are stated.
     - bench run test=single at steps 2 and 4 (a pick every cycle after
       warm-up), and the throughput figure of test=workload
   * - R3
     - A step-20 context that reaches the writer lands five words ahead, reads
       d = 2043 with 11-bit pointers, and was stopped as overrun.
     - Serious
     - Three ranges of d: readable, ahead by up to the largest step, and overrun.
     - bench run test=single (a context that catches up and keeps
       streaming) and test=contention (streams that fall behind and stop)
   * - R4
     - A clk_adc reset in mid-traffic drops the synchronized pointer to 0 or garbles
       it, and a context near the old writer position fetches 100 us old or
       unwritten words as valid.
     - Serious
     - The reset crosses into clk_core as band down, holds the pointer synchronizer
       until the first pointer after release, and stops every context on the band
       with status bit 2.
     - bench run test=adc_reset, checking that no sample after the reset uses a
       word from before it
   * - R5
     - After an odd number of writes, a clk_ring reset alone returned the request
       toggle to 0 and the core side repeated the held write. A clk_core reset
       alone repeated the last write into freshly reset registers.
     - Serious
     - Either reset clears both halves of the bridge through synchronized clears,
       and the ring node answers the lost access with 0x02.
     - bench runs test=ring_reset and test=core_reset (each reset in every
       cycle of a transfer, and malformed and foreign frames)
   * - R6
     - A context's pointer was rewritten with three words in flight, which then
       filled the new window with old samples. The 37-bit position also took two
       writes, between which the context ran on half of it.
     - Serious
     - Shadow registers, one commit at a pick boundary, and a generation bit in the
       fetch tag so that old words are dropped.
     - bench run test=coef (a context issuing every cycle reprogrammed with
       fetches in flight)
   * - R7
     - At the top, Metal1, Metal5 and TopMetal2 all run horizontally, so nothing
       joined them and the top's cells and ring banks had no supply.
     - Serious
     - TopMetal1 stripes over the west and middle columns, joined to the other
       three layers.
     - top floorplan and power grid stage, the CI check for unconnected supplies,
       and the sign-off grid and ir checks
   * - R8
     - The slice was undercounted, and at ten contexts four slices stacked to
       3,253 um in a 3,100 um die.
     - Serious
     - Count the slice unit by unit, set ``CONTEXTS`` from trial synthesis, and size
       the die from the measured slice.
     - synthesis report of cells, flops and area per unit, and the first top
       floorplan
   * - R9
     - Four queue entries for a four-cycle credit loop and eight FIFO entries for an
       eight-cycle loop stall the slice on any wait.
     - Minor
     - Six queue entries and ten FIFO entries, with the loops stated.
     - bench runs test=workload (one new word per output) and test=ready
   * - R10
     - The grant path was budgeted for a 400 um route, but the banks lie 1.2 to
       1.6 mm from the queues.
     - Minor
     - Queues at mid-height, grant and address selection in each band's channel,
       and the budget recomputed.
     - grant path timing at slow after global placement, and sign-off setup
   * - R11
     - A 64-bit coefficient word cannot be written from the 32-bit bus while the bit
       masks are tied high.
     - Minor
     - A staging register that collects both halves before one write.
     - bench run test=coef (load and swap)
   * - R12
     - SRAM input hold is largest at the slow corner (0.89 and 1.02 ns), which the
       hold budget left out.
     - Minor
     - Early SRAM clocks and about one delay cell per SRAM input, counted in the
       hold-buffer budget.
     - sign-off hold at slow and fast, and the hold-buffer area check
   * - R13
     - Offsets planned on the pick loop and on the pool-link registers gain no
       slack, because those paths start and end in the same group or count from
       the mean arrival.
     - Minor
     - Both offsets dropped from the schedule.
     - the skew schedule check (planned against routed within 150 ps) and the
       sign-off clocks check
   * - C1
     - A Doppler update went through the one commit, which reloaded the start
       phase and the pointer as well, so the running stream jumped.
     - Serious
     - A rate commit that loads only the increment.
     - bench run test=coef (rate commits in mid-stream keep the code phase and
       the epoch count)
   * - C2
     - A reset of one domain cleared logic in another domain asynchronously, so live
       state changed in mid-cycle.
     - Serious
     - The other domain's reset is synchronized on both edges and used as a
       synchronous clear, crossing payloads have no reset, and the request path is
       one flop longer than the clear.
     - bench runs test=ring_reset, test=core_reset, test=adc_reset and test=resets, and
       the sign-off clock-domain crossing check
   * - C3
     - After a clk_adc reset the distance rule alone accepted words that had not
       been written since the reset.
     - Serious
     - A band-filled flag. Until it is set, every distance above the write pointer
       is an overrun.
     - bench runs test=adc_reset and test=single
   * - C4
     - Round-robin by slice gave a slice with many streams too small a share while
       streams of other slices caught up, and its streams overran.
     - Serious
     - Each request carries its context's distance bits [9:7], and each bank grants
       the largest, round-robin among equals.
     - bench run test=contention

Not a fault: the pool-link output budget, counted from the clock edge at the source
with 4.0 ns of insertion ahead of it, seemed to have no room, but port budgets count
from the mean clock arrival at the registers, so the 2.7 ns stands.

Release 1.1: band write-pointer registers
-----------------------------------------

The change that adds the ``BAND_WPTR`` registers (Downhaul-RSW interface, Band write
pointers) was reviewed in the same way, from the requirements, the plan and the
specification's text for the change, without the patch. The review counted the
synchronizer stages, simulated the release 1.0 packer, pointer synchronizer and
bridge around each reset, and worked the host's arithmetic through. Findings W1 to
W6 were accepted. None needed an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The host reads pointer 40 of a filled band and aims 30 words behind it. A
       ``clk_adc`` reset between the read and the commit restarts the writer, which
       is at about 18 when the commit lands. The context runs on words written
       after the reset with status 0x1, and only the band's reset flag shows it.
     - Medium
     - The host procedure clears the band's reset flag before the read, and checks
       it and ``CTX_STATUS`` after the commit, starting again if either shows a
       problem (Downhaul-RSW integration notes, Starting a context behind the
       writer).
     - bench run test=wptr (a ``clk_adc`` reset between the read and the commit,
       then the procedure again)
   * - W2
     - A core reset released within a word after the writer wraps to 0 gives
       pointer 0 with ``live`` and ``filled`` at 0 up to about the 22nd core edge,
       while the specification said ``live`` from the 9th and ``filled`` from the
       10th for every access.
     - Low
     - The specification says that ``live`` and ``filled`` follow the first non-zero
       pointer and wait for the writer's next word when the pointer is 0.
     - bench run test=wptr (a core reset released just after a wrap)
   * - W3
     - The reset edge counts started at the port's change, but the reset's wires
       may put the sampling edge one to three core edges later. With a 20 ns delay
       on ``rst_adc_n`` zeros appear at the 7th edge, where the text said the 5th.
     - Low
     - The counts start at the first core edge that samples the change at the
       synchronizer, and the text gives the one to three edges of the wires.
     - bench run test=wptr (the zero reads count from the fifth core edge after
       the fall at the port, with the bench's own zero wire delay); the sign-off
       timing of the reset bounds
   * - W4
     - The age was given against an internal edge that the host cannot see, and
       the Gray pointer's wire to the synchronizer, bounded to one core period, makes
       it at most six core cycles, not less than six.
     - Low
     - The age is at least five and at most six core cycles, and the text also
       states it against byte 8 of the read frame.
     - bench run test=wptr (every read against the writer's count at byte 8)
   * - W5
     - The host procedure's arithmetic needed more rules: ``live`` before a commit,
       D below the pointer in a band not yet filled, the position computed modulo
       2048 on all eleven bits, the physical band through ``BAND_ROUTE``, and a
       check after the commit that needs no timing figure.
     - Low
     - All five are in the procedure.
     - bench run test=wptr (context starts at 0 to 3, 100 to 949 and 970 words
       behind the pointer read, across ring wraps)
   * - W6
     - All four writers share ``clk_adc`` and ``rst_adc_n``, so their pointers are
       always equal and a register that returned another band's fields, or a
       decode of fewer address bits, would pass a black-box bench.
     - Low
     - More unmapped addresses in the bench, and writes to ``BAND_WPTR`` checked
       against ``BAND_STATUS``. The band selection itself rests on the equivalence
       of the ECO's netlist with the patched RTL, which sign-off proves.
     - bench run test=wptr; sign-off check equiv of ``downhaul_rsw_eco1``

Checked and found correct: the five flops from the synchronizer to ``cfg_rdata``,
reads in the cycle that a pointer publishes (Gray code, registered conversion), the
publish rate, the zero reads after a ``clk_adc`` reset and the first word after it,
the order of ``live`` and ``filled``, the bridge's earliest load after a core reset
(the 17th edge, against the 12th stated as a bound), the release 1.0 reads of 0 at
0x0004 to 0x0007, and the margin 992 + 2 < 1008 of the fairness rule.

Release 1.2: capture mode
-------------------------

The capture-mode work was reviewed from the requirements, the plan (Clocks and Scan,
with Test modes), the capture constraints of both levels, the ECO plan (Downhaul-RSW
physical flow, Capture-mode ECO) and the sign-off configurations, by a reviewer who
had not taken part in it. The review came after a first run of the ECO stage, which
the diagnosis had used, and before the ECO's recorded run. Findings T1 to T8 were
accepted. T2, T6 and T7 changed the stage or the constraints, and the ECO was run
again with them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The tester's 0 ns minimum counts from the mean ``scan_clk`` arrival at the
       registers, 1.1 ns (fast) to 2.9 ns (slow) after the edge at the pin. A tester
       that changes ``scan_en`` or a reset at the pin's edge would miss hold and
       removal at several slice pins by up to 0.77 ns.
     - High
     - Port budgets count from the mean register arrival throughout the project,
       as the specification's port limits do, so the constraints stay. The plan
       (Test modes) and the integration notes now state the hold that the tester
       must give, with the arrival at each corner.
     - sign-off timing of ``capture`` at both levels; ``runs/downhaul_rsw_capture``
       (insertion table)
   * - T2
     - The ECO stage's shift report was a copy of its functional one: a second mode
       in one layout session replaces the first and is not timed. ECO 1's stage has
       the same fault.
     - High
     - The stage reports capture and functional slack only, and shift timing after
       the change is read from sign-off.
     - sign-off ``slack`` items ``shift/*`` of ``downhaul_rsw_eco2``
   * - T3
     - The ECO plan said that release 1.0 had balanced the domains in scan mode, and
       no record backed the diagnosis.
     - Medium
     - The domains are not balanced (``clk_adc`` and ``clk_ring`` registers about
       0.37 ns ahead of ``clk_core`` at fast). The ECO plan now says so, and the
       record gives every path class and the insertion of each domain and slice.
     - ``make check-capture-paths-downhaul_rsw`` on releases 1.1 and 1.2;
       ``runs/downhaul_rsw_capture``
   * - T4
     - The slice's ``scan_en`` port drives two ``SCE`` pins with no buffer, which
       sign-off's port-buffer rule reported while the slice's capture mode left
       ``scan_en`` free, and the ECO drives that port from a delay cell, weaker than
       the ``sg13g2_buf_4`` that the slice's constraints assume.
     - Medium
     - The slice keeps release 1.0's layout. Its capture mode now holds ``scan_en``
       at 0, as the capture edge sees it, and the change is timed at the top, whose
       tester drives it, through the slice's capture view. The unbuffered port is a
       known limit. Slew at the two pins under the real driver is 0.382 ns at the
       slow corner, and the path's hold is read in flat timing.
     - own check flat timing, ``capture`` at slow and fast, on ECO 2's layout;
       sign-off ``slack`` of ``downhaul_rsw_eco2``
   * - T5
     - The ring banks' two ports run on different trees in capture, and no check
       times a write against a read of one address. The registers that take the
       banks' read data capture unknown values.
     - Medium
     - The plan (Test modes) and the integration notes tell the pattern generator to
       treat the banks' read-data registers as unknown sources.
     - scan capture simulation, which counts and names the flops that capture an
       unknown D input
   * - T6
     - The ECO left the antenna diode beside ``u_slice3``'s ``scan_en`` pin on the
       old net, so the new net into the slice had none.
     - Low
     - The stage moves the diode with the pin, and fails unless exactly one diode
       moves.
     - the ECO stage's log; sign-off ``antenna``
   * - T7
     - The lockup latches and the clock gates' test enables rely on ``scan_clk``
       falling at 20 ns, which no document stated.
     - Low
     - The capture constraints give the waveform, and the plan states it.
     - sign-off ``sdc`` and ``slack`` of ``capture``
   * - T8
     - The locked limits describe capture with ``scan_en`` low, while the constraints
       leave it free, and the ECO's goals looked like the trial run's figures.
     - Low
     - The plan explains that ``scan_en`` is low at the capture edge and free in the
       constraints so that its change is timed. The goals are derived in the
       configuration from the diagnosis (one pin under the margin) and ECO 1's rule
       for nets laid again.
     - sign-off ``goals`` of ``downhaul_rsw_eco2``

Release 2.0: revision B
-----------------------

Revision B was reviewed from the requirements, the plan, the physical flow notes,
the integration notes and the revision B changes to the floorplan, the spare cells,
the tie cells, the slice's port buffers, the capture constraints and the hold stages
of each mode, by a reviewer who had not taken part in it. The review came after a
first trial of the slice's whole flow and the top's placement, and before the top's
first full layout. Findings B1 to B8 were accepted, and B9 was a risk that the
review could not show without a routed top.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The top's pins drift from release 1.2: ``place_pins`` on the new netlist moved
       52 of 171 signal pins (``scan_en`` and ``scan_in[0]`` swap), and only the
       frozen check after a full layout would have seen it.
     - High
     - Both floorplans copy every signal pin from the released layouts' DEF (the
       slice's released floorplan, release 1.2's routed top) and fail on a port
       without a released pin or a released pin without a port.
     - sign-off ``frozen`` (ports, pins, pin order, outline) of
       ``rsw_slice_revb`` and ``downhaul_rsw_revb``; the floorplan log's pin count
   * - B2
     - The top's spare groups miss the 250 um reach (14 cells beyond, up to 254 um),
       since the final legalization spreads a group by up to 69 um and nothing
       enforces the reach.
     - High
     - Groups are placed into free sites beside their anchors and marked FIRM. The
       place stage adds a group at the farthest cell still out of reach until none
       is, and the place and finish stages fail on any cell beyond the reach.
     - ``make check-spares-rsw_slice`` and ``check-spares-downhaul_rsw`` on the
       final layouts; ``test-check-spares``
   * - B3
     - The 40 um tie reach is not held after legalization (51.1 um in the slice
       trial), and no stage fails on the tie fanout, reach or count.
     - Medium
     - Pins are clustered within 28 um of a tie's first pin and the tie goes into
       the nearest free site. Every stage from placement on fails over 8 pins,
       40 um or, at the top, 410 tie cells of the logic.
     - the stages' ``*.ties.txt`` reports (slice 102 ties, 29 um; top 357, 37 um)
   * - B4
     - CI's top synthesis pulled in the slice's whole layout through a hard
       dependency on its view, and CI no longer runs the steps of releases 1.0 to
       1.2.
     - Low
     - The slice view is an optional input of the top's synthesis, as for release
       1.0. The README says what CI no longer runs, and ``make signoff-releases``
       judges releases 1.0 to 1.2. Since release 2.1 the view is a hard input of
       revision B's and revision B1's top synthesis again, since a clean clone
       otherwise synthesized the top without it, unlike the recorded runs; CI
       then builds revision B's slice to its views and places revision B's top,
       whose placed DEF its early run reads.
     - ``make ci``
   * - B5
     - Nothing re-times shift and capture after the func stage, which runs last.
     - Low
     - The reports of each mode are written in sessions of their own on the
       finished layout, and that stage fails on a negative slack in any mode.
     - ``make rsw_slice_revb-reports`` and ``downhaul_rsw_revb-reports``; sign-off
       ``slack`` in three modes
   * - B6
     - The plan section that the settings cite did not exist, and the spare mix does
       not fit a change of the size of ECO 1.
     - Low
     - The plan's Revision B section derives the mix, the lattice, the count, the
       tie limits and the hold stages, and says that a group serves a fix of the
       size of ECO 2.
     - the plan, Revision B
   * - B7
     - The spare check counts a group as free from names and cell types alone, so a
       spare that an ECO rewired still counts.
     - Low
     - The check reads the nets: each spare input must be on its own group's tie net
       and each output open.
     - ``test-check-spares`` (a rewired input)
   * - B8
     - The slice's one buffer on every input does not hold: ``fetch_word_data[1]``
       drives two repeaters, and capture hold repair put cells between the
       ``scan_en`` port and its buffer.
     - Low
     - A port that ``buffer_ports`` leaves out gets its buffer by hand, the nets
       from the ports to their buffers are kept from repair, and the finish stage
       fails on an input port without a single buffer.
     - the slice's finish stage; sign-off ``electrical`` (port buffers)
   * - B9
     - Without diodes at the slice inputs, ``scan_en``'s gate area inside the slice
       fell from 3.08 to 0.18 um2, so the same wire at the top carries about 17
       times the antenna ratio, where release 1.0 already read 206 against 200.
     - Risk
     - The top repairs antennas from the slice abstract's figures, and the stricter
       antenna probe was run on the routed top's GDS.
     - ``check_antennas`` after each routing stage; ``runs/downhaul_rsw_revb``
       (no violation in the stricter probe)

Checked and found correct: the spare flip-flops in equivalence (the equivalence
checker proved the placed netlist), in the crossing and structure checks, outside the clock tree and
the chains; the tie sharing, which skips ties that drive a port or anything but
plain inputs; later repair keeping the shared ties; the slice's capture-mode
``scan_en`` timing and its arcs in the merged views; the netlist names; and the
release flow scripts, which are unchanged.

Release 2.1: revision B1
------------------------

Revision B1 was reviewed from the requirements, the plan (Revision B1), the
interface's Resampling section, the RTL patch, the ECO stage scripts, the sign-off
configurations and the outputs of a first trial of both levels' ECO stages, by a
reviewer who had not taken part in it. The review came after that trial and before
the recorded layouts. Findings M1 to M7 were accepted. M8 lists small items, each
fixed or checked.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The patch changed the RTL alone. The model still expected ID 0x52535702 and
       a lower limit of -128, so the bench failed on revision B1's RTL ("read 0000
       gave 52535703, expected 52535702", four samples of -127 where -128 was
       expected).
     - High
     - The patched model and bench take the version from ``+version`` (2 without
       it), and a ``limits`` run reaches both limits on I and Q of every slice.
     - sign-off ``bench``, ``gatesim``, ``coverage``, ``mutants`` and ``faults``
       of ``rsw_slice_revb1`` and ``downhaul_rsw_revb1``
   * - M2
     - The interface still gave the limit as -128 and ``ID`` as 0x52535702, and both
       configurations name it as their specification.
     - High
     - The interface gives both limits and the ``ID`` of each version.
     - the ``limits`` run, written from the interface; the ``revb1_id_*`` faults
   * - M3
     - The plan put the fix's cost at about 1 ns, where the trial lost 3.2 ns of
       slack at the queue's inputs. Each gate took the nearest spare of its kind,
       which split each fix over three groups with nets of 280 to 340 um.
     - Medium
     - Spares are taken by group: the group nearest to bit 0's loads takes five
       gates and the next three, and only one net runs between them.
     - ``runs/rsw_slice_revb1`` (slack at the queue's inputs before and after)
   * - M4
     - The finish session reads a DEF, so revision B1's database had lost every
       dont_touch mark (482 cells and 348 nets in revision B's slice, 0 after). A
       later change could then resize or remove spares and tie cells.
     - Medium
     - The edit session lists the marks of revision B's database and the finish
       session sets them again, failing on a name that is missing.
     - the finish log's count (482 and 348 in the slice, 1,062 and 545 at the top)
   * - M5
     - The slice's frozen check held only Metal5 and above, so it would not have
       seen any other Metal4 change than the one net that the plan names.
     - Low
     - The slice holds Metal4 and Via3 as well, with that net alone excepted.
     - sign-off ``frozen`` of ``rsw_slice_revb1`` (one Metal4 and one Via3 change,
       both on ``u_fir.s4_q[0]``)
   * - M6
     - Spares lie up to 254 um from bit 0's loads, beyond the slice's 200 um reach,
       and that the reach no longer binds was written only in a make comment.
     - Low
     - The plan says why the reach, a rule of revision B's placement, does not bind
       a metal-only change, and the spare check reports it.
     - ``make check-spares-rsw_slice`` in the own checks of revision B1
   * - M7
     - The nets of the identity's decode were found on 4,096 random patterns, which
       is no proof.
     - Low
     - ``find_nets.py`` proves every match over all 16,384 values of the 14 bridge
       registers and fails when no net computes a function.
     - the stage's log; sign-off ``equiv`` of ``downhaul_rsw_revb1``
   * - M8
     - Small items: the routing session did not fail on violations left by the
       router; a make variable was unused; a tie net now has a driver and no load;
       coupling moves the timing of held nets.
     - Low
     - The routing session fails on any marker; the variable is gone; the tie net
       is left, as the tie cell stays.
     - sign-off ``structure`` and ``routing``; the reports of each mode, taken
       again on revision B1's layouts

Checked and found correct: the arithmetic of the limit, which maps -128 alone to
-127 (all 256 values through the routed netlist, I and Q); the multiplexer's pin
order; the register boundary of the RTL patch, which matches the layout's, with no
reset on the stage 4 and queue registers; the loads of bit 0, of which only the scan
input of the next chain flop stays; the identity's decode, exact over all values of
the bridge registers; the components of both levels, equal to revision B's; and
timing in every mode, equal to revision B's but for the slice's functional setup.

Revision C, part 1: the 7.5 ns grade
------------------------------------

The first part of revision C was reviewed from the requirements, the plan's Revision
C section, the interface's new statement of each context's service, the bench change,
the constraints and configurations at 7.5 ns and the trial's reports, by a reviewer
who had not taken part in it. The review read the bench change before the rotation
phase was added. Findings N1 to N4, N6, N11 and N12 were accepted and fixed or
planned. N5, N8 and N10 corrected figures and wording. N7 was answered, and N9 and
part of N10 stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A picker that takes context 0 whenever it is ready passed all twelve runs at
       7.5 and 8.5106 ns. The workload commits its contexts in index order over about
       40 us, so context 0 has reached its writer before the window opens and
       favouring it costs nothing there. A picker that favours context 5 was caught
       by the workload alone, narrowly (151 against 165 due).
     - High
     - The lap run ends with a rotation phase. Every pool stalls while six contexts
       per slice are committed 450 words behind at steps of 2 to 2.5, each slice in
       its own order, so that every context lags through the 2000-cycle window and
       each must get its due count. The workload's stimulus, and with it every
       release's power record, is unchanged.
     - ``+test=lap``: revision B1 gives 333 samples to each context at 7.5, 7.6923 and
       8.5106 ns (seeds 10 to 18); favouring context 0 leaves 15 to 18 contexts short
       (33 to 158 samples) and favouring context 5 leaves 8 to 13 short (72 to 162),
       against 165 due, at all three periods.
       Faults ``picker_favours_context_0`` and ``_5`` of ``downhaul_rsw_revc``
   * - N2
     - The plan's output stage refilled "the emptied register" from the queue head.
       With A on the port, B empty and the queue empty, a transfer turns the select to
       B, and the next sample then lands in A while the port shows empty B, so it is
       stranded, or overtaken by a later one.
     - Medium
     - The plan specifies the stage as a two-entry queue: a write pointer names the
       register that the head loads into, the select is the read pointer, and the
       registered moved flag frees the emptied entry one cycle later.
     - part 2: an assertion of the stage against a two-entry queue, and a lone
       context at a large step with ``ready`` high and toggling
   * - N3
     - The plan's gain on ready mixed bases (release 2.1's 1.71 ns need against the
       trial's 1.37) and left out hold. The trial's ready hold is +0.134 ns in the
       slice and +0.086 at the top at fast, release 2.1's routed top needed two hold
       cells (0.25 ns) on ``pool3_ready``, and a one-gate path to two flip-flops takes
       about 0.11 ns off both margins.
     - Medium
     - The plan gives the pair's gain on one base, +0.71 ns in the trial's terms and
       about +0.48 ns on the routed figures, and +0.23 to +0.38 ns once 0.1 to 0.25 ns
       of hold cells are counted, with any delay placed once, at the top's port.
     - part 2: path classes at global route with hold repaired, fast hold on ready at
       both levels and the pair's sum at least 0
   * - N4
     - The plan moved ``B_CLK`` 0.15 ns earlier, which takes slack from the address
       side, the side that it expected to lose more when routed. Release 2.1's routed
       paths carried to 7.5 ns give +0.27 (DOUT) and +0.07 ns (address) at -0.41 ns,
       so -0.55 ns would leave the address at about -0.07. The trial's 0.8 ns gain
       was all on the address path (a ``nand4_1`` driving 93 fF that repair rebuilt),
       its pins already stood at -0.445 to -0.472 ns, and the plan summed the worst
       slacks of different banks.
     - Medium
     - The offset stays at -0.40 ns until global route. It is then set bank by bank
       from the measured slacks, o = -0.40 + (S_dout - S_addr) / 2, with a table of
       each bank's sum. The bound is taken per bank (smallest trial sum 1.170 ns at
       ``u_bank_l2_0``, 6.90 ns).
     - part 2: the bank pair table at global route and at sign-off
   * - N5
     - The plan applied the slow corner's offset to the fast corner's hold. At fast
       the trial's ``B_CLK`` pins stand within about 0.06 ns of the registers.
     - Low
     - The plan gives about +0.06 and -0.06 ns at fast. The signs were right, no hold
       cell is needed, and the 10% budget is untouched.
     - the trial's clock check
   * - N6
     - The slice may use 1.475 ns on ``pool_*`` under its 5.8 ns budget, while
       release 2.1's top takes 0.84 ns there, so 5.53 + 0.84 + 1.475 + 0.225 = 8.07
       ns against 7.5. The plan's "held to the top's figure" was in no constraint.
     - Medium
     - The top's share on the pool outputs is 0.61 ns of hold cells. Part 2 removes
       their cause or sets the slice's budget to 5.53 ns plus the measured share (6.37
       ns today) in the slice's constraints and configuration.
     - part 2: the slice's port check at the set budget and the flat timing of the top
   * - N7
     - The interface's statement holds while the contexts keep to the capacity rules,
       and six contexts on one band need 0.46 words a cycle at 7.5 ns, above a
       quarter of the band's 1.75 (0.4375). Read as a limit, the rule would exclude
       the workload, and the contention run's slice 1 with six streams at 7.5 ns.
     - Low
     - The quarter of the band is each slice's floor when four slices contend, not a
       limit on what a slice may ask. The rules that bind are 1.75 words a cycle per
       band and one request a cycle per slice, which both runs keep to (the contention
       run's 22 streams need 1.69). The interface now names the rules.
     - the contention run at 7.5 ns, 30 of 30 seeds (Downhaul-RSW verification,
       Revision C bench)
   * - N8
     - The bench's due count and the interface's wording differed by one or two
       samples: floor(4(w - 6)/s) can ask one more than the outputs whose eight
       samples lie in the words, and half a share is rounded down before the one
       sample for the window's edges.
     - Low
     - The interface states the count as the bench takes it: four samples a word
       divided by the step, rounded down, with one sample less for the span's edges.
     - the workload and lap runs
   * - N9
     - The ``wptr`` run bounds the bridge's load at 68 ns, eight cycles at 8.5106 ns
       but 9.07 at 7.5 ns, so a bridge one cycle late passes at 7.5 ns.
     - Low
     - Open. The bound lives in ECO 1's patch content, which every release from 1.1
       reads; taking it as eight core periods changes that content. It is listed as a
       weakness of the bench.
     - none yet; a bridge planted one cycle late would show it
   * - N10
     - The contention run's first phase cannot show a lost alternate at any period:
       97% of the planned 1.75 words a cycle is 1.70, below what heads alone gave at
       seed 3 (1.74 at 7.5 ns, 1.92 at 8.5106 ns), and the plan's 1.54 (1.38 to 1.91
       over seeds) came from an older run. The over-capacity phase reaches 1.765 words
       a cycle at 7.5 ns, 0.8% over.
     - Low
     - The leaning streams catch every lost alternate at both periods, and the
       verification notes say that the first phase does not. The heads-alone figures
       are given with their runs. The first phase stays as a capacity check.
     - faults ``alternate_lost_l2_bank0``, ``alternate_lost_l1_bank0_slice0`` and
       ``alternate_none`` (contention run, both periods)
   * - N11
     - The trial's table left out the top's worst hold, the banks' write port on
       ``clk_adc`` (+0.184 ns at slow on ``A_DIN`` with a hold cell already), and
       the routed cost: revision B's top grew from a state like the trial's to 939
       hold cells.
     - Low
     - The class list has the band write registers to the bank write port, and the
       plan counts the pair's hold cells (N3).
     - ``runs/revc_trial``
   * - N12
     - The scan budgets did not follow the plan's rule: the top's 2.0 ns plus its
       share of 3.50 ns in and 3.90 ns out is 5.5 and 5.9 ns, and the slice used 5.0.
     - Low
     - The slice's scan budgets are 5.5 ns in and 5.9 ns out at 7.5 ns.
     - sign-off ``sdc`` of ``rsw_slice_revc``
   * - N13
     - The verification notes still held placeholders, and the interface's port table
       and a guard of 184 core cycles were in 117.5 MHz terms.
     - Low
     - The placeholders were filled before the notes were committed. The interface
       gives the guard in time and the port table's figures at both periods.
     - reading of the committed notes

Checked and found correct: the budgets across the boundary at 7.5 ns for every port
group but the two pool directions; the constraints, whose figures follow one period
line, and their agreement with the configurations and the locked limits; the pair's
arithmetic (1.745 ns each way, +0.243 ns in the trial, about -0.33 ns routed); the
bank pair's algebra and its bounds of 6.91 and 7.32 ns; the signs of every hold
effect of the offset; the output stage's credit loop, 8 cycles now and 9 with the
fix against 10 credits, with no bubble after a stall with ten held; and the bench's
loads, stop bound, stall and waits at each period, and its failure without
``+period_ns``. Not checked in the review: routed revision C layouts, the clock-gate
and request-port gains, the shift and capture modes of the trial, and gate-level runs.

Revision C, part 2: the output stage
------------------------------------

The output stage of revision C was reviewed from the requirements, the interface
(Pool link, and the rules for each context's service and capacity), the plan's
Revision C section with its pool link pair, findings N1 to N13, the RTL patch of
``rsw_out_fifo`` with the patched slice, the stage's own test, and the path classes
of both routed levels, by a reviewer who had not taken part in it. The cases were
traced cycle by cycle through the RTL and run in the four-state simulator at 7.5 ns:
every bench test at seed 3, ``+test=ready`` at two more seeds and at 8.5106 ns, the
stage's own test, and a stage-level testbench written for the review (not committed)
with random pick and ready patterns and planted faults. The routed layouts were read
in the flow's timing session, once as built and once with the top's pool output
buffers swapped back in memory. Cycle 0 is the cycle in which the picker issues, and
edge n ends cycle n-1.

Findings P1 to P4 ask for changes. P5 to P12 record cases that hold and what was
traced for each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``stage_order`` compares the port with the reference queue by ``==``. A sample
       whose I and Q are unknown, as the interface allows for a branch whose
       coefficients were never loaded, makes the comparison unknown, and the
       assertion fails although port and reference agree bit for bit. In
       ``+test=ready`` at 7.5 ns, slices 2 and 3 hold such samples of context 5 for
       the scan-mode phase. That gives 1,240 failures at seed 3 (1,262 at seed 7 and
       1,148 at 8.5106 ns), and the simulator exits 1 while the bench reports a pass.
     - Medium
     - ``stage_order`` compares by ``===``. The run then passes at seeds 3 and 7, and
       every planted fault of P2 still fires.
     - ``make test-revc-bench-four-state`` (``+test=ready`` of the locked bench in the
       four-state simulator at 7.5 ns) passes, and
       ``make test-revc-bench-four-state-eq`` fails on ``stage_order`` with ``==``.
       Sign-off's bench runs two-state and cannot show it.
   * - P2
     - No run of the project shows the six new assertions fail, because the N2 case
       (``make test-revc-output-stage-n2``) disarms them so that the testbench's own
       checks are seen to fail alone. Planted in the stage-level testbench, every
       fault below fired at least one of them within 60,000 cycles: the port on the
       other register (``stage_order``, ``offer_held``), a head loaded over a full
       register (``credits_counted``, ``stage_order``, ``stage_valid``), a select
       that never turns, the emptied register offered again, valid dropped while
       held (``stage_valid``, ``offer_held``), a credit returned twice, never, or
       at the transfer (``credits_counted``, ``credit_after_transfer``), the wrong
       register freed, a ``moved`` flag that sticks, a load onto the register on the
       port, and N2 itself (``stage_valid``, ``stage_holds_two``).
     - Medium
     - Both revision C configurations have a fault for each assertion, run by
       sign-off with the checks armed. In the slice's record run the first assertion
       to fail was ``credit_after_transfer`` for a credit returned at the transfer and
       for one never returned, ``stage_order`` for a select that never turns,
       ``stage_valid`` for N2's stage and for an offer withdrawn under a low ready,
       ``stage_holds_two`` for an unguarded load, and ``ten_held`` for an eleventh
       credit (P3). ``credits_counted`` and ``offer_held`` fail too on those faults
       but never first, since a run stops at its first failure; ``offer_held`` was
       seen failing first only in the stage-level testbench.
     - ``[[fault]]`` entries ``output_*`` of ``rsw_slice_revc`` and
       ``downhaul_rsw_revc``
   * - P3
     - At most eight of the nine storage entries are ever occupied. The ten credits
       split into the count, the picks in S0 to S4, the stored samples, the samples
       in the output registers and ``moved``. Nine stored needs the other terms to
       sum to one, and each way to get there follows a cycle in which at most one
       sample was stored, because the head loads whenever an output register is
       free. Every run agrees (eight at most in the own test, ``ready``, ``lap``,
       ``workload``, ``core_reset`` and 400,000 random cycles of the stage). The
       spare entry lets an eleventh credit fit without loss. With ``CREDITS`` at 11
       the slice holds eleven samples against the interface's ten, and ``ready``,
       ``lap``, the own test and the stage's assertions, which count against
       ``CREDITS``, all pass.
     - Medium
     - An assertion of the interface's bound with its own constant (at most ten
       samples picked and not moved), seen to fail with ``CREDITS`` at 11. The
       storage takes eight entries, which saves 24 flip-flops and a clock gate in
       each slice and passes ``ready``, ``lap``, ``workload``, ``core_reset`` and the
       own test. An overfilled stage then also fails the storage write check, and
       ``ready`` with ``CREDITS`` at 11 fails.
     - assertion ``ten_held`` (at most ``HELD_LIMIT`` = 10 samples picked and not
       moved, a constant of its own) and fault ``output_eleven_credits``.
       ``+test=ready`` and ``+test=lap`` hold ten samples in slice 0 for 2,661 and
       5,672 cycles at seed 3. The storage keeps nine entries, which is what the plan
       derives, so the spare entry stays and is listed as a weakness
   * - P4
     - Between placement and routing, 82 of the top's 88 pool output buffers became
       delay cells (54 ``sg13g2_dlygate4sd1_1`` and 28 ``sg13g2_dlygate4sd2_1`` at
       the finish). They appear in the route stage, whose hold repair holds the
       pool output nets out but not the buffers that drive them. The worst output
       (``pool2_q[2]``, 0.393 ns in its delay cell at slow) keeps +0.074 ns, the
       thinnest class of the top. With ``sg13g2_buf_1`` back on the same routes the
       outputs read +0.209 ns at slow (+0.209 to +0.317 ns by link) and +0.157 ns of
       hold at fast, so no hold check needs the delay cells.
     - Medium
     - The top's hold repair holds the pool output buffers out with their nets
       (``repair_hold`` in ``flow/downhaul_rsw_revc/setup.tcl``). No check of the
       port drivers was added; the path classes give the cost.
     - path classes of ``downhaul_rsw_revc`` at global route and at the finish
       (slices to the pool ports), and sign-off's slack and hold
   * - P5
     - Holds. In the slice ``pool_ready`` reaches exactly three flip-flops
       (``select``, ``pool_valid`` and ``moved``), with +0.442, +0.489 and +0.515 ns
       of setup and +0.136, +0.151 and +0.138 ns of hold at fast. The last has a
       hold buffer (0.042 ns at fast) and would read +0.096 ns without it. At the
       top each ready port carries two hold buffers, added after the tree
       (0.226 ns at slow on ``pool3_ready``, 0.083 ns at fast on ``pool2_ready``),
       for +0.310 to +0.399 ns of setup and +0.173 to +0.213 ns of hold at fast.
       Without them fast hold would be about +0.09 ns, under the flow's 0.1 ns
       margin, so one buffer (about +0.13 ns) would do. The 0.11 ns loss that the
       plan expected did not come, since the slice keeps the trial's +0.139 ns
       without a cell and the top its +0.086 ns.
     - Low
     - None needed. The delay sits at the top's port as planned. The second buffer
       on each port costs about 0.11 ns of the pair. The slice's buffer is off its
       worst setup endpoint and costs the pair nothing.
     - path classes of both levels at the finish (ready setup and hold at fast),
       sign-off's hold at fast
   * - P6
     - Holds, with more hold delay than the plan counted. The slice's pair is
       +0.815 ns (+0.442 and +0.373) and no longer moves with a clock offset, since
       both ends are the ``select`` flip-flop. The top's worst classes sum to
       +0.384 ns, and each link to +0.427 (pool 1) to +0.474 ns (pool 0). After the
       tree, before any hold delay, the top read +0.751 ns, which matches the plan's
       +0.71 ns in the trial's terms. The route then added about 0.23 ns of ready
       hold buffers and 0.12 to 0.19 ns of output delay cells (P4, P5), while the
       wires cost about nothing net. The routed figure falls in the plan's +0.23 to
       +0.38 ns only because a base well above its +0.48 ns meets 0.35 to 0.4 ns
       of delay rather than 0.1 to 0.25 ns. Against release 2.1's routed slice at
       7.5 ns (+0.36 ns) the slice's pair gained 0.45 ns, close to the planned 0.5.
     - Low
     - The plan records the pair by link with its hold delay. With plain output
       buffers and one ready buffer each link would keep about +0.7 ns (estimated).
     - path classes of both levels at the finish, the flat timing of the top
   * - P7
     - Holds, one cycle shorter than the plan says. From an empty stage a pick in
       cycle 0 passes S0 to S4 at edges 1 to 5, is stored at edge 6, loaded into an
       output register and offered at edge 7, moves at edge 8 with ``moved`` set,
       and returns its credit at edge 9, so the pick in cycle 9 reuses it. The loop
       is nine cycles (revision B1's was eight, with the credit registered at the
       transfer), and the count reads 2 before each pick in steady flow. After a
       stall the second output register stays full while picks go on, each sample
       waits one cycle more, and the loop takes all ten credits (the count reads 1
       every cycle), still with one pick a cycle.
     - Low
     - The plan gives nine cycles from an empty stage and ten once a stall has
       filled it. Its description of revision B1's loop (nine cycles) is one cycle
       long.
     - ``credit_after_transfer``, ``+test=workload`` (a sample every cycle) and
       ``+test=ready`` (a sample in each of the 100 cycles after a 300-cycle stall)
   * - P8
     - Holds. With ``pool_ready`` low and every credit spent, the ten samples sit
       in eight storage entries and both output registers, the oldest on the port
       under ``select`` and the next behind it. S0 to S4 are empty, and the count
       and ``moved`` are 0. The head loads only into the register that the write
       pointer names, which is never the one on the port while it holds a sample,
       so nothing is overwritten. In the cycle where ready rises the offered sample
       moves, ``select`` turns to the second register and ``moved`` is set. In the
       next cycle the second register is on the port, the head loads into the
       emptied register that ``moved`` frees, and the credit is counted at the
       following edge, so picks resume two cycles after ready rises. The ten held
       samples leave in ten consecutive cycles and the first new one follows
       without a gap.
     - Low
     - None needed.
     - ``+test=ready`` (ten held for 2,661 cycles in slice 0 at seed 3, then a
       sample each cycle), ``stage_order``, ``stage_valid``, ``offer_held``
   * - P9
     - Holds. No transfer can come in the first cycle after ``rst_core_n`` is
       released. ``pool_valid`` is 0, so a high ``pool_ready`` leaves ``select`` as
       it is, ``moved`` stays 0, nothing loads, and no context runs before a commit
       over the ring. A reset asserted in the cycle after a transfer, with
       ``moved`` set and ten held, clears ``moved``, the count (to 10), the storage
       flags, both output registers and ``pool_valid`` together through the
       synchronizer's asynchronous clear. The credit that ``moved`` would have
       returned is not counted twice, and no held sample comes back. A reset that
       falls in a cycle in which a sample is offered with ready high takes
       ``pool_valid`` low before the edge, so that sample does not move, as in
       revision B1. The checks are disabled during the reset, restart from the
       reset values, and did not fire.
     - Low
     - None needed.
     - ``+test=core_reset`` (ready at 60%, ten held for 37 cycles in slice 0 at
       seed 3) and ``+test=resets``. A reset aimed at the cycle after a transfer
       with ten held, in the own stage test, to be added
   * - P10
     - Holds. The stage keeps no state per context. Every entry carries its
       context, S0 to S4 have a fixed length and never drop a pick, and a commit
       changes only the context's position, slots and fetches. Samples picked
       before a commit therefore leave in pick order ahead of any picked after it,
       whichever context they belong to. In ``+test=lap`` at seed 3, 10 commits
       landed on slice 0, six of them with ten samples held, seven with samples of
       other contexts in the stage and two with samples of the committed context.
     - Low
     - None needed.
     - ``+test=lap`` (rotation phase), ``stage_order``
   * - P11
     - ``pool_ready`` reaches ``select`` and ``pool_valid`` through two gates, not
       one as the RTL's comment says. Synthesis forms the transfer once (an
       ``and2`` after the port buffer) and feeds an ``xor2`` to ``select`` and an
       ``a21oi`` to ``pool_valid``. The path takes 0.816 ns with the scan
       flip-flop's 0.331 ns setup, against the plan's 0.6 ns, and the clock adds
       0.216 ns (``select`` lies 0.06 ns before the reference, the rest is
       derate). Against release 2.1's routed slice (1.714 ns) the ready side gained
       0.68 ns, and the outputs lost 0.23 ns to the inverter, ``nand2`` and
       ``o21ai`` behind ``select`` (0.43 ns), where the plan expected 0.8 and 0.3.
     - Low
     - The comment and the plan describe the netlist. No change is needed at
       +0.442 ns.
     - path classes of ``rsw_slice_revc`` at the finish (``pool_ready`` into the
       slice)
   * - P12
     - Holds. The checks arm after four cycles of reset and stayed quiet from a
       random start state (``resets`` and ``ready``, two-state), through resets
       in mid-traffic and through the scan-mode phase of ``ready`` (with P1's fix).
       Neither they nor the reference queue leave a cell in the synthesized or
       routed slice. A raised ``scan_en`` opens every entry's clock gate in the RTL
       and rewrites the stored samples, which the checks do not see, because the
       reference queue copies each sample at the head. So they cannot fire falsely
       in scan shift, and they do not cover the storage between its write and the
       head, which the bench's comparison of every sample does.
     - Low
     - None needed.
     - every bench test at 7.5 ns in the four-state simulator (seed 3), the own
       stage test

Checked and found correct:

* the stage as a two-entry queue, whose write pointer is the read pointer plus the
  full count in every cycle, with the freed register counted until ``moved`` clears
* the next ``pool_valid`` after a transfer, and the port held unchanged while a
  sample waits
* the credit sum, and the register boundary, where ``pool_ready`` reaches only
  ``select``, ``moved`` and ``pool_valid``
* hold at slow on both levels

Not checked in the review: gate-level runs of the new stage, sign-off on the
revision C layouts, the bench in sign-off's two-state simulator, a proof of the
eight-entry bound beyond the trace and the runs named, the shift and capture timing
of the routed layouts, and seeds other than those named.
