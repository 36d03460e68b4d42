Releases
========

Each release is one commit from which ``make signoff`` rebuilds every level from a
clean clone. Release 1.0 built both levels from RTL. Releases 1.1 and 1.2 keep the
slice's layout and change the top's routed layout only by ECO, each on the one
before, so that ``make`` still rebuilds every earlier release. Release 2.0 lays both
levels out again from RTL as revision B, a drop-in for release 1.2. Release 2.1
changes revision B's routed layouts by metal and via masks alone, as revision B1,
and ``make signoff-releases`` still judges releases 1.0 to 2.0.

======= ================ ================================= ============================================
Release Commit           Top layout                        Change
======= ================ ================================= ============================================
2.1     157d7d1          revision B1, metal-only change    pool samples limited to -127 and 127, ``ID``
                         on revision B's routed top        0x52535703; 14 spares rewired in the slice,
                                                           3 at the top; no cell added or moved
2.0     bea68eb          revision B, laid out again        spare cells, shared tie cells, buffered
                                                           slice ports, every mode closed in the flow;
                                                           the slice laid out again too
1.2     8d216dc          ECO 2 on release 1.1's routed top capture-mode timing at both levels, one delay
                                                           cell on ``u_slice3``'s ``scan_en`` feed
1.1     315e70c          ECO 1 on release 1.0's routed top ``BAND_WPTR`` registers, hand-off SDC files
                                                           that load on their own
1.0     7ddf021          routed top of commit 3cfac48      first release
======= ================ ================================= ============================================

The slice's layout is that of commit 91232c8 in releases 1.0 to 1.2.

Revision C, part 1: the bench at any period
-------------------------------------------

No release was made. The bench now serves any ``clk_core`` period from 7.5 to
8.5106 ns (Downhaul-RSW verification, Revision C bench), every release's copy reads
it through the existing patches, and the sign-off targets no longer write
``runs/signoff.csv``. Commit ad2acbc holds the bench, the patches and the sign-off
targets as they stand. The later commits change only revision C's files (the
slice's constraints and configuration at 7.5 ns, the trial's class list and
record), documentation and records.

A clone of ad2acbc with an empty ``HOME`` and build folder ran ``make signoff`` in
2,838 s (47 minutes): SIGNOFF PASS for ``rsw_slice_revb1`` (32 passed) and
``downhaul_rsw_revb1`` (33 passed), each with the ``record`` check passing, 16 of
16 figures within 2% of ``runs/signoff.csv``, and every own check passed on revision
B1's layouts with release 2.1's figures (flat timing func +0.497 / +0.133 ns,
insertion 1.598 / 2.644 ns, skew 0.130 / 0.236 ns, hold buffers 0.85% / 3.40%, 192
and 960 scan bits compared with none wrong). ``git status`` stayed empty and
``signoff lock`` passed (10 locked files).

In the same clone ``make signoff-releases`` then ran in 4,973 s (83 minutes) and
said SIGNOFF PASS for all six configurations of releases 1.0 to 2.0:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Mutants, all and control
   * - ``rsw_slice`` (1.0)
     - SIGNOFF PASS, 30 passed, record 16 of 16
     - 28 of 30, 20 of 20
   * - ``downhaul_rsw`` (1.0)
     - SIGNOFF PASS, 31 passed, record 16 of 16
     - 28 of 30, 18 of 20
   * - ``downhaul_rsw_eco1`` (1.1)
     - SIGNOFF PASS, 32 passed, record 16 of 16
     - 28 of 30, 19 of 20
   * - ``downhaul_rsw_eco2`` (1.2)
     - SIGNOFF PASS, 32 passed, record 16 of 16
     - 28 of 30, 19 of 20
   * - ``rsw_slice_revb`` (2.0)
     - SIGNOFF PASS, 31 passed, record 16 of 16
     - 28 of 30, 20 of 20
   * - ``downhaul_rsw_revb`` (2.0)
     - SIGNOFF PASS, 32 passed, record 16 of 16
     - 28 of 30, 19 of 20

Every recorded figure, the power on the workload included (78.077 mW for release
1.2's top), came out equal to ``runs/signoff.csv``, so the workload's unchanged
stimulus kept every release's activity. The own checks passed on release 1.2's and
release 2.0's layouts (release 1.2: flat timing func +0.482 / +0.127 ns, insertion
1.653 / 3.044 ns, hold buffers 1.16% / 4.28%). ``git status`` stayed empty
throughout.

CI of ad2acbc and of 8329025, each in a fresh clone with an empty ``HOME``, passed 12
of 12 steps, among them the bench at 7.5 ns on revision C's top (1,047 s and 1,097
s with 6 jobs, while the clone's sign-off shared the machine).

Release 2.1
-----------

Release 2.1 is commit 157d7d1: revision B1 of both levels, a metal-only change on
revision B's routed layouts, which the commit builds unchanged (Downhaul-RSW plan,
Revision B1; ``runs/rsw_slice_revb1``, ``runs/downhaul_rsw_revb1``,
``runs/release_2_1``). Each pool sample is limited to -127 and 127 and ``ID`` reads
0x52535703. The slice rewires 14 spare gates and the top 3, and no cell is added,
removed, resized or moved. Later commits change only documentation and records.

Clean-clone sign-off
~~~~~~~~~~~~~~~~~~~~

A first clone of commit 42611f9 passed ``make signoff``'s sign-off of the slice, and
its ``make ci`` failed at the top's early sign-off: two exceptions on the scan hops
between ``clk_core`` and ``clk_adc`` matched no path in the synthesized top. Since
commit 88cc809 the top synthesizes against the slice's view, which gives the
slices their arcs, while the top's own chains are not stitched before placement.
Commit 157d7d1 has CI place revision B's top and run the early sign-off on its
placed DEF; the clone of 42611f9 was stopped.

A clone of 157d7d1 with an empty ``HOME`` and build folder ran ``make signoff`` in
2,739 s (46 minutes). It built release 1.0's slice and top, ECO 1 and ECO 2, then
revision B of both levels as the frozen starts, then revision B1's ECO stages, and
said SIGNOFF PASS for ``rsw_slice_revb1`` (31 passed) and ``downhaul_rsw_revb1``
(32 passed); the own checks passed on both of revision B1's layouts. ``git status``
was clean afterwards, so ``runs/signoff.csv`` came out unchanged: every figure of
both runs equals the one recorded in the work tree. The work tree's build folder
was not kept, so the layouts were not compared with it file by file.

.. list-table::
   :header-rows: 1

   * - Own check on revision B1's layouts
     - Result
   * - flat timing, setup / hold, slow and fast
     - func +0.497 / +0.133 ns, shift +11.807 / +0.133 ns, capture +8.225 / +0.133 ns
   * - insertion and skew, slice / hierarchy
     - 1.598 and 0.130 ns / 2.644 and 0.236 ns
   * - skew schedule, planned against routed
     - ring banks' ``A_CLK`` -0.445 to -0.430 ns against -0.50 (worst 70 ps of 150)
   * - hold buffers, slice / top
     - 0.85% / 3.40% of cell area
   * - spare check, slice / top
     - 14 / 3 rewired cells listed, in groups g012, g013, g017, g018 / g028; no
       half-connected spare, on which the check fails; whole free groups within
       441.3 / 440.9 um, a reach not required after a metal-only change
   * - scan shift, slice / top
     - 192 / 960 bits compared, 0 wrong
   * - scan capture, slice / top
     - 4,190 / 19,014 flops checked, 0 wrong

Release runs
~~~~~~~~~~~~

In the same clone, ``signoff lock`` passed (8 locked files) and ``signoff run
--release`` said:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
     - Setup / hold
     - Frozen and goals
   * - ``rsw_slice_revb1`` (func, shift, capture)
     - SIGNOFF PASS, record passed
     - 845 s
     - +0.625 / +0.135 ns
     - frozen 14 of 14 against revision B's routed slice; 0 cells added, removed,
       resized or moved, 36 nets rerouted (goal 44); faults 12 of 12
   * - ``downhaul_rsw_revb1`` (func, shift, capture)
     - SIGNOFF PASS, record passed
     - 1,048 s
     - +0.388 / +0.129 ns
     - frozen 13 of 13 against revision B's routed top; 0 cells added, removed,
       resized or moved, 9 nets rerouted (goal 10); faults 12 of 12

Nothing was open at either level.

Hand-off
~~~~~~~~

``make handoff`` in the same clone took 512 s. The slice's folder holds 21 files and
the top's 22: GDS, LEF, the merged Liberty and one per mode at slow, typical and
fast, netlist, SPEF, the func, shift and capture SDC, the spare-cell list with the
used cells marked and the mask list, and the top's also the skew schedule. Their
manifests name commit 157d7d1. Every SDC file loaded alone in a fresh session of
each corner and agreed with the project's constraints within 0.000 ps on every
port and endpoint:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Ports timed
     - Endpoints
     - Largest difference
   * - ``downhaul_rsw``
     - func, shift, capture
     - 165, 165, 166 of 171
     - 6,445, 6,442, 8,732
     - 0.000 ps at every corner
   * - ``rsw_slice``
     - func, shift, capture
     - 226, 226, 227 of 231
     - 10,683, 10,682, 14,966
     - 0.000 ps at every corner

The mask lists equal those of the work tree's records: the slice's Metal1 to
Metal3, Via1 to Via3 and Metal4 differ (Metal4 11.73 um2, one shape), and the
merged top's the same layers, with four times the slice's Metal4 and Via3.

Releases 1.0 to 2.0
~~~~~~~~~~~~~~~~~~~

Then ``make signoff-releases`` in the same clone took 5,885 s and said SIGNOFF PASS
for ``rsw_slice`` (+0.486 / +0.110 ns), ``downhaul_rsw`` (release 1.0, +0.497 /
+0.113 ns), ``downhaul_rsw_eco1`` (release 1.1, +0.498 / +0.113 ns),
``downhaul_rsw_eco2`` (release 1.2, +0.498 / +0.113 ns), ``rsw_slice_revb`` (+0.625 /
+0.135 ns) and ``downhaul_rsw_revb`` (release 2.0, +0.388 / +0.129 ns), with
``frozen`` passing wherever a configuration has it, and the own checks passed on
release 1.2's and release 2.0's layouts. ``git status`` was clean after every step,
so ``runs/signoff.csv`` came out unchanged and releases 1.0 to 2.0 pass as before.

CI
~~

``make ci`` in a second clone of 157d7d1, with an empty ``HOME`` and build folder,
passed all 11 steps in 1,066 s (18 minutes) while the release runs shared the
machine: lock, design, bench, coverage and mutants of both revision B1 levels (the
slice's in 326 s, the top's in 527 s), revision B's slice through placement with
its floorplan and scan check, equivalence and early sign-off, and revision B's top
through placement (133 s) with its early sign-off.

Alone on the machine, a clone of aeb91f0 (records only after 157d7d1) took 1,145 s,
close to CI's 20 minutes, most of it in the two mutant runs at 8 jobs. Commit
457431c gives sign-off's runs in CI 14 jobs, since CI runs alone; a clone of it
passed all 11 steps in 788 s (13 minutes), with the same mutants drawn and caught
at both levels (slice 28 of 30 and 20 of 20, top 28 of 30 and 19 of 20).

Release 2.0
-----------

Status at release
~~~~~~~~~~~~~~~~~

This was the README's status of release 2.0 until release 2.1.

Release 2.0 is commit bea68eb, revision B of both levels, laid out again from the
RTL as a drop-in for release 1.2 (Downhaul-RSW plan, Revision B): the same outline,
pins and pin order, release 1.1's function at the top, spare groups for metal-only
fixes within 200 um (slice) and 250 um (top) of every logic cell, tie cells shared
again (357 at the top, from 2,054), a buffer on every slice input, and func, shift
and capture closed by the flow with no ECO. Its figures come from the layouts
that the flow of commit 0839894 built in the work tree, which later commits leave as
they are: ``signoff run --record`` said SIGNOFF PASS for ``rsw_slice_revb`` and
``downhaul_rsw_revb`` with ``frozen`` passing against release 1.0's slice and
release 1.2's top, and the own checks passed on both layouts (``runs/rsw_slice_revb``,
``runs/downhaul_rsw_revb``, ``runs/release_2_0``). A clean clone of bea68eb rebuilt
both levels byte for byte, and its release runs are in ``runs/release.rst``. Nothing
is pending in ``signoff/pending``.

Release 1.2 (8d216dc) stays buildable and signed off: ``make signoff-releases``
judges releases 1.0 to 1.2 as ``make signoff`` did before.

Release runs of 2.0
~~~~~~~~~~~~~~~~~~~

Release 2.0 is commit bea68eb: revision B of the slice and of the top, built by the
flow of commit 0839894, which later commits leave as it is (Downhaul-RSW plan,
Revision B; ``runs/rsw_slice_revb``, ``runs/downhaul_rsw_revb``). The top's RTL is
release 1.1's function and the slice's RTL is unchanged.

Clean-clone sign-off
~~~~~~~~~~~~~~~~~~~~

A first clone of commit 2485c2f was stopped after its top's layouts came out unlike
the work tree's. ``make signoff`` now runs revision B's levels, whose frozen starts
need release 1.0's top, ECO 1 and ECO 2, and the slice step asked only for the
released slice's layout, not its view. The released top was therefore synthesized
before the view existed, which release 1.0's make order had never allowed, and its
place stage moved 59 pins, which revision B's floorplan then copied. Commit 1e506c8
makes the released top and ECO 1 wait for the slice's view. A clone of 1e506c8
passed ``make signoff`` (2,145 s) and ``signoff run --release`` on both revision B
levels, and its ``make handoff`` stopped on the folder that a clean clone lacks,
which commit bea68eb makes.

A clone of bea68eb with an empty build folder ran ``make signoff`` in 1,721 s (29
minutes). It built release 1.0's slice and top, ECO 1 and ECO 2 as the frozen starts,
then revision B of both levels, and said SIGNOFF PASS for ``rsw_slice_revb`` and
``downhaul_rsw_revb``; the own checks passed on both of their layouts. ``git status``
was clean afterwards, so ``runs/signoff.csv`` came out unchanged. The DEF, netlists,
abstracts and merged views of both revision B layouts, and the DEF of release 1.0's
slice and top, ECO 1 and ECO 2, equal the work tree's byte for byte, and each GDS
equals the work tree's but for the dates of its structures. The own checks' make
step built release 1.0's top, ECO 1 and ECO 2 a second time, since the released
slice's views, now present, joined their stage checksums. They came out byte for
byte the same.

.. list-table::
   :header-rows: 1

   * - Own check on revision B's layouts
     - Result
   * - flat timing, setup / hold, slow and fast
     - func +0.497 / +0.133 ns, shift +11.807 / +0.133 ns, capture +8.225 / +0.133 ns
   * - insertion and skew, slice / hierarchy
     - 1.598 and 0.130 ns / 2.644 and 0.236 ns
   * - hold buffers, slice / top
     - 0.85% / 3.40% of cell area
   * - spare distance, slice / top
     - 25 groups, worst 198.1 um of 200 / 47 groups, worst 234.9 um of 250
   * - scan shift, slice / top
     - 192 / 960 bits compared, 0 wrong
   * - scan capture, slice / top
     - 4,190 / 19,014 flops checked, 0 wrong

Release runs
~~~~~~~~~~~~

In the same clone, ``signoff lock`` passed and ``signoff run --release`` said:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
     - Setup / hold
     - Frozen
   * - ``rsw_slice_revb`` (func, shift, capture)
     - SIGNOFF PASS, record passed
     - 287 s
     - +0.625 / +0.135 ns
     - passed against release 1.0's routed slice
   * - ``downhaul_rsw_revb`` (func, shift, capture)
     - SIGNOFF PASS, record passed
     - 413 s
     - +0.388 / +0.129 ns
     - passed against release 1.2's routed top

Nothing was open at either level.

Hand-off
~~~~~~~~

``make handoff`` in the same clone took 264 s. Each level's folder holds the GDS,
LEF, the merged Liberty and one per mode at slow, typical and fast, netlist, SPEF,
the func, shift and capture SDC and the list of the level's spare cells, and the
top's also the skew schedule. Their manifests name commit bea68eb with a clean
tree. Every SDC file loaded alone in a fresh session of each corner and agreed with
the project's constraints within 0.000 ps on every port and endpoint:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Ports timed
     - Endpoints
     - Largest difference
   * - ``downhaul_rsw``
     - func, shift, capture
     - 165, 165, 166 of 171
     - 6,445, 6,442, 8,732
     - 0.000 ps at every corner
   * - ``rsw_slice``
     - func, shift, capture
     - 226, 226, 227 of 231
     - 10,683, 10,682, 14,966
     - 0.000 ps at every corner

The slice's capture mode now times ``scan_en`` at its port and the enables of every
scan flip-flop and clock gate, hence its extra port and 4,284 endpoints.

Releases 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~

Then ``make signoff-releases`` in the same clone took 2,708 s and said SIGNOFF PASS
for ``rsw_slice`` (+0.486 / +0.110 ns), ``downhaul_rsw`` (release 1.0, +0.497 /
+0.113 ns), ``downhaul_rsw_eco1`` (release 1.1, frozen passed, 126 cells added) and
``downhaul_rsw_eco2`` (release 1.2, frozen passed, 1 cell added), and the own checks
passed on release 1.2's layout. ``git status`` was clean after every step, and
``runs/signoff.csv`` came out unchanged, so releases 1.0 to 1.2 pass as before.

CI
~~

``make ci`` in a second clone of bea68eb, with an empty ``HOME`` and build folder,
passed all 10 steps in 708 s while the release runs shared the machine. It runs
revision B alone: lock, design, bench, coverage and mutants of both levels (the
top's in 440 s), the slice's placement, floorplan and scan check,
equivalence and early sign-off, and the top's synthesis and early sign-off.

Release 1.2
-----------

Release 1.2 is commit 8d216dc: the slice's layout of commit 91232c8 and ECO 2
(``flow/downhaul_rsw/eco2.tcl``) on release 1.1's routed top, which it builds
unchanged. It adds capture-mode constraints at both levels
(``constraints/*.capture.sdc``), and the top's times ``scan_en`` as a tester input. The
slice is judged in the func, shift and capture modes on its unchanged layout, and the
top's capture hold, which missed by 0.016 ns at ``u_slice3``'s ``scan_en`` pin on
release 1.1 (``runs/downhaul_rsw_capture``), is closed by one delay cell on that
feed (Downhaul-RSW physical flow, Capture-mode ECO). There is no RTL change.

Clean-clone sign-off
~~~~~~~~~~~~~~~~~~~~

A clone of 8d216dc with an empty build folder ran ``make signoff`` in 3,068 s (51
minutes). It built the slice, release 1.0's top, ECO 1 and ECO 2 from their sources
and said SIGNOFF PASS for ``rsw_slice``, ``downhaul_rsw``, ``downhaul_rsw_eco1`` and
``downhaul_rsw_eco2``, and the own checks passed on ECO 2's layout. ``git status``
was clean afterwards, so ``runs/signoff.csv`` came out unchanged. The DEF and
netlists of all four layouts (``7_finish`` of the slice and of release 1.0's top,
``8_eco``, ``9_eco``) and the slice's merged views equal the work tree's byte for
byte.

.. list-table::
   :header-rows: 1

   * - Own check on ECO 2's layout
     - Result
   * - flat timing, setup / hold, slow and fast
     - func +0.482 / +0.127 ns, shift +10.921 / +0.128 ns, capture +9.869 / +0.128 ns
   * - hold buffers, slice / top
     - 1.16% / 4.28% of cell area
   * - scan shift, slice / top
     - 192 / 960 bits compared, 0 wrong
   * - scan capture, slice / top
     - 4,190 / 19,014 flops checked, 0 wrong; 64 / 39 captured an unknown D from the
       SRAMs' read data

Release runs
~~~~~~~~~~~~

In the same clone, ``signoff lock`` passed and ``signoff run --release`` said:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
     - Setup / hold
     - Frozen
   * - ``rsw_slice`` (func, shift, capture)
     - SIGNOFF PASS, record passed
     - 298 s
     - +0.486 / +0.110 ns
     - none
   * - ``downhaul_rsw`` (release 1.0)
     - SIGNOFF PASS, record passed
     - 427 s
     - +0.497 / +0.113 ns
     - none
   * - ``downhaul_rsw_eco1`` (release 1.1)
     - SIGNOFF PASS, record passed
     - 435 s
     - +0.498 / +0.113 ns
     - passed, 126 cells added, 338 nets laid again
   * - ``downhaul_rsw_eco2`` (release 1.2, func, shift, capture)
     - SIGNOFF PASS, record passed
     - 445 s
     - +0.498 / +0.113 ns
     - passed, 1 cell added, 3 nets laid again

Nothing was open at any level. Release 1.0 and 1.1 pass as before, with the slice's
run now covering three modes.

Hand-off
~~~~~~~~

``make handoff`` in the same clone took 258 s and left ``git status`` clean. Each
level's folder holds 19 files (20 at the top, with ``skew_schedule.rst``): GDS, LEF,
the merged Liberty and one per mode at slow, typical and fast, netlist, SPEF and the
func, shift and capture SDC. Their manifests name commit 8d216dc. Every SDC file
loaded alone in a fresh session of each corner and agreed with the project's
constraints within 0.000 ps on every port and endpoint:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Ports timed
     - Endpoints
     - Largest difference
   * - ``downhaul_rsw``
     - func, shift, capture
     - 165, 165, 166 of 171
     - 6,449, 6,442, 8,732
     - 0.000 ps at every corner
   * - ``rsw_slice``
     - func, shift, capture
     - 226 of 231 in each
     - 10,683, 10,682, 10,682
     - 0.000 ps at every corner

CI
~~

``make ci`` in a second clone of 8d216dc, with an empty ``HOME`` and build folder,
passed all 12 steps in 657 s, ECO 2's lock, design and bench step among them (74 s).
The lock check says N/A in a clone outside the project's usual folder.

Release 1.1
-----------

Release 1.1 is commit 315e70c: the slice's layout of commit 91232c8, and the ECO of
``flow/downhaul_rsw/eco1.tcl`` on the top's layout of commit 3cfac48 (release 1.0),
which 315e70c builds unchanged.

Changes
~~~~~~~

Release 1.1 adds the ``BAND_WPTR`` registers, which give the host each band's write
pointer so that it can start a context a chosen distance behind the writer
(Downhaul-RSW interface, Band write pointers; Downhaul-RSW integration notes,
Starting a context behind the writer), and ``ID`` reads 0x52535702. The change is an
ECO on the routed top of release 1.0. The RTL and bench change is a patch in
``eco/`` that make applies to a copy, and ``flow/downhaul_rsw/eco1.tcl`` stitches 58
gates of read logic and 66 tap buffers into free sites of release 1.0's database,
with incremental routing, moving or removing no start cell (Downhaul-RSW physical
flow, Functional ECO, and ``runs/downhaul_rsw_eco1``). The slice is untouched. The
hand-off also changed. Its SDC files load without the sign-off command's SDC helper
and are checked against the project's constraints (Downhaul-RSW integration notes,
Hand-off constraints).

Closed for release 1.1: the band write-pointer registers, their review (findings W1
to W6 in the Downhaul-RSW design review), bench run and host procedure, the ECO
stage and its sign-off configuration, and the hand-off SDC files that load on their
own.

In the work tree, ``signoff run`` said SIGNOFF PASS for ``rsw_slice``, for
``downhaul_rsw`` (release 1.0) and for ``downhaul_rsw_eco1`` (release 1.1, with its
``frozen`` check against release 1.0's routed top and its goals on the cells and
nets that the ECO may change) in both modes at the slow, typical and fast corners,
and the project's own checks passed on release 1.1's top (``runs/downhaul_rsw_eco1``,
``runs/signoff.csv``). Nothing was pending in ``signoff/pending``.

Figures
~~~~~~~

The top's figures of release 1.1 come from the sign-off of ``downhaul_rsw_eco1`` and
the own checks on the ECO's layout (``runs/downhaul_rsw_eco1``, ``runs/signoff.csv``).
Release 1.0's are in ``runs/downhaul_rsw_signoff``, and the ECO moved none of them by
more than 13 ps.

=================================== ======================= ==================================================
Target                              Limit                   Release 1.1
=================================== ======================= ==================================================
``clk_core`` setup, slow            8.5106 ns               +0.498 ns (sign-off extraction)
Hold, both modes, every corner      0 ns, 50 ps uncertainty +0.113 ns (func, fast)
Flat timing across the hierarchy    no negative slack       func +0.482 / +0.127 ns, shift +10.921 / +0.128 ns
                                                            (worst setup / hold)
Hold buffers                        10% of cell area        4.27%
Static IR drop per rail             1.5% per level          0.077% (sign-off, workload)
Power on the workload, slow corner  none                    78.08 mW, with the slices as estimates
Router and KLayout DRC, LVS         none                    0, 0, clean, and 0 antenna violations
Testbench, gate-level runs          every run passes        24 of 24 items on both netlists
Coverage, lines and branches        90%                     100% and 100%, no exclusion
Mutants, all and control logic      26 of 30, 14 of 20      28 and 19 (release 1.0: 28 and 18)
Scan shift, ten chains              every bit through       960 bits compared, 0 wrong, longest chain 2,095
                                                            cells
ECO cells added / removed, moved    at most 140 / 0         126 / 0 (sign-off ``frozen`` figures)
ECO nets laid again                 at most 410             338
ECO ports, pins, placement, tree    unchanged from 1.0      unchanged (sign-off ``frozen``)
Hand-off SDC, every port, endpoint  1 ps from constraints   0.000 ps, both levels and modes, slow, typical
                                                            and fast (``make handoff``)
=================================== ======================= ==================================================

Cell counts
~~~~~~~~~~~

The slice is about 14% above its cell estimate at the smallest legal ``CONTEXTS``,
and neither level was padded or cut. The locked ``cells`` limits (34,000 and
28,000) are twice the specification's estimates. The size check allows 1.5 times
them, and both levels also stay within 1.5 times the estimates themselves (25,500
and 21,000).

In release 1.1, sign-off counts 83,747 logic cells over all levels (its
``all_levels_cells``, the top's ``logic_cells`` of 9,839 and four slices of 18,477).
Release 1.0 counted 83,806. Synthesized, the levels hold 10,339 (the patched RTL)
and 4 x 19,313 = 87,591 cells. Placed, with the clock trees, repair and hold
buffers, tie cells, antenna diodes and the ECO's cells but no fill, they hold 17,322
and 4 x 24,381 = 114,846 (sign-off's ``placed_cells``). The specification's
figure of about 82,000 placed cells lies 2% below sign-off's logic count, and the
placed count is higher through the cells that the layout adds.

Clean-clone sign-off
~~~~~~~~~~~~~~~~~~~~

Every run below started from a clean clone of 315e70c in the project's usual folder,
with an empty ``build/``. ``make signoff`` built the slice and release 1.0's top from
their sources to GDS, then the ECO on that top, ran ``signoff run --record`` on each
of the three, and then the project's own checks on the slice and the ECO's top. It
passed in 2,341 s (39 minutes, on this machine's 15 cores, with ``signoff run -j 8``).

.. code-block:: text

   SIGNOFF PASS rsw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS downhaul_rsw: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS downhaul_rsw_eco1: 31 passed; not applicable: rebuilt, faults, record
   own checks passed
   signoff passed at every level

``git status`` was empty afterwards: the figures that the run wrote to
``runs/signoff.csv`` equal the committed ones. The final DEF and netlists of the
slice, of release 1.0's top and of the ECO, the ECO's read logic and the resynthesized
patched RTL equal, byte for byte, those of the work tree whose runs release 1.1's
README cited. Release 1.0's routed top is thus rebuilt unchanged. The own checks gave
the figures of ``runs/downhaul_rsw_eco1``. ``signoff lock`` passed (``0 of 3 locked
files are missing or changed``).

Release runs
~~~~~~~~~~~~

``signoff run --release`` on each level, in the same clone after ``make signoff``:

.. code-block:: text

   SIGNOFF PASS rsw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS downhaul_rsw: 31 passed; not applicable: frozen, rebuilt, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  slack        48 of 48 items passed, 75 s
   PASS  frozen       6 of 6 items passed, 126 s
   PASS  drc          3 of 3 items passed, 462 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 477 s
   PASS  lvs          11 of 11 items passed, 479 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS downhaul_rsw_eco1: 32 passed; not applicable: rebuilt, faults

The slice's run took 339 s, release 1.0's top 455 s and the ECO 485 s.
``signoff/pending`` is empty, so nothing was open. ``frozen`` judged the ECO against
release 1.0's routed DEF as this clone rebuilt it, and the goals held the cells
added (126), removed (0) and moved (0) and the nets laid again (338).

Hand-off
~~~~~~~~

``make handoff`` passed in 289 s in the same clone, after the release runs. It wrote
``build/handoff/rsw_slice`` (9 files) and ``build/handoff/downhaul_rsw`` (10 files:
release 1.1's GDS, LEF, Liberty at three corners with both modes, netlist, SPEF, the
two SDC files and the skew schedule), and both manifests name commit 315e70c with a
clean checkout. The top's files are the ECO's (``downhaul_rsw.v`` from
``build/downhaul_rsw_eco1/8_eco.v``, sha256 8fe26857...). ``git status`` was still
empty afterwards.

The four SDC files hold no ``source`` line and no call of the sign-off command's
helper. Port delays name their reference register's clock pin, for example:

.. code-block:: text

   set_input_delay 11.0000 -clock [get_clocks {clk_adc}] -max -add_delay
     -reference_pin [get_pins {u_packer_l2.g_lane[3].lane_data[1]$_DFF_P_/CLK}] [get_ports {adc_e6[0]}]

Before each level's folder took its place, the check of the hand-off constraints
read each file in a fresh OpenSTA session of one corner with only that folder's
netlist, SPEF and slice views and the kit's Liberty. No session printed a message of
the SDC reader. It then compared the worst setup and hold slack of every port and
every timed endpoint with the project's constraints on the same netlist and SPEF
(``build/checks/handoff/LEVEL/summary.tsv``):

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corners
     - Ports (timed)
     - Largest difference, ports
     - Endpoints
     - Largest difference, endpoints
     - Result
   * - ``rsw_slice``
     - func
     - slow, typical, fast
     - 231 (226)
     - 0.000 ps
     - 10,683
     - 0.000 ps
     - pass
   * - ``rsw_slice``
     - shift
     - slow, typical, fast
     - 231 (226)
     - 0.000 ps
     - 10,682
     - 0.000 ps
     - pass
   * - ``downhaul_rsw`` (release 1.1)
     - func
     - slow, typical, fast
     - 171 (165)
     - 0.000 ps
     - 6,449
     - 0.000 ps
     - pass
   * - ``downhaul_rsw`` (release 1.1)
     - shift
     - slow, typical, fast
     - 171 (165)
     - 0.000 ps
     - 6,442
     - 0.000 ps
     - pass

The untimed ports are the clock ports and the mode and scan-enable inputs, which
the constraints hold. ``make test-check-handoff-sdc`` shows the check failing on a
slice SDC whose reset bound is 10 ps tighter (``port rst_core_n: differs by 10.000
ps``). The check compares with the project's constraints in a session of all three
corners, where the SDC helper picks the same reference register as the hand-off
file. Sign-off's sessions of one corner may pick another, which moved a budget by
at most 1.7 ps on release 1.0's layouts.

CI
~~

``make ci`` ran in a second clean clone of 315e70c, outside the project's usual
folder, with an empty ``build/`` and an empty ``HOME``. It passed in 767 s (12.8
minutes, against the aim of 20). Every step passed: the sign-off lock, design,
bench, coverage and mutant checks of both levels (237 s and 393 s), the patch and
the lock, design and bench checks of release 1.1 (90 s), the slice through placement
with its floorplan check, equivalence proof and early sign-off, and the top's
synthesis and early sign-off. Outside the usual folder sign-off finds no locked
limits, so its lock check there is N/A; the release runs above ran where it passes.


Release 1.0
-----------

Release 1.0 is commit 7ddf021: the slice's layout of commit 91232c8 and the top's
of commit 3cfac48, which 7ddf021 builds unchanged. Later releases still build it.
Its RTL, bench and stage scripts are unchanged (the views script gained only
settings whose defaults are release 1.0's), ``make downhaul_rsw-gds`` rebuilds its
routed top, and ``signoff/downhaul_rsw.toml`` judges it. Release 1.1's build starts
from that database.

Every run below started from a clean clone of 7ddf021 in the project's usual folder,
with an empty ``build/``.

Clean-clone sign-off
~~~~~~~~~~~~~~~~~~~~

``make signoff`` built both levels from their sources to GDS, ran ``signoff run
--record`` on each, slice first, and then the project's own checks. It passed in
1,423 s (23.7 minutes, on this machine's 15 cores, with ``signoff run -j 8``).

.. code-block:: text

   SIGNOFF PASS rsw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS downhaul_rsw: 30 passed; not applicable: frozen, rebuilt, faults, record
   own checks passed
   signoff passed at every level

``git status`` was empty afterwards: the figures that the run wrote to
``runs/signoff.csv`` equal the committed ones, which release 1.0's README gave. Both
levels' final DEF and netlists equal, byte for byte, those of the work tree whose
runs that README cited, and the own checks printed the same 24 figure lines (flat
timing, clock insertion and skew, hold buffers, scan shift, unknown outputs).
``signoff lock`` passed (``0 of 2 locked files are missing or changed``).

Release runs
~~~~~~~~~~~~

``signoff run --release`` on each level, in the same clone after ``make signoff``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 56 s
   PASS  drc          3 of 3 items passed, 287 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rsw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        48 of 48 items passed, 69 s
   PASS  drc          3 of 3 items passed, 404 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 431 s
   PASS  mutants      2 of 2 items passed, 444 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS downhaul_rsw: 31 passed; not applicable: frozen, rebuilt, faults

The slice's run took 291 s and the top's 447 s. ``signoff/pending`` is empty, so
nothing was open. The record check compared each level's main figures with
``runs/signoff.csv`` and found them within its tolerance.

Hand-off
~~~~~~~~

``make handoff`` in the same clone took 14 s, since every input was up to date, and
wrote ``build/handoff/rsw_slice`` (9 files, ``SHA256SUMS`` and ``MANIFEST.tsv``) and
``build/handoff/downhaul_rsw`` (10 files with ``skew_schedule.rst``, and the same
two). ``git status`` was empty afterwards, and both manifests name commit
7ddf0211ba446bbcae60d052860f4967b6bca4dc with no uncommitted change. The top's
files, by the first 16 hex digits of their sha256:

.. code-block:: text

   4f99ba33ee48afb9  downhaul_rsw.gds
   d6130bcc1d8a2753  downhaul_rsw.lef
   929e6f89b1383123  downhaul_rsw_slow.lib
   edcde29299383d4a  downhaul_rsw_typ.lib
   f1756c673d717747  downhaul_rsw_fast.lib
   1708b0572cbd3ae8  downhaul_rsw.v
   1bea360c5a3b0088  downhaul_rsw.spef
   4d32e73049dcf254  downhaul_rsw.func.sdc
   fb5f0b779e42f108  downhaul_rsw.shift.sdc
   3c85b7b784ba56b7  skew_schedule.rst

The handed-off ``skew_schedule.rst`` holds the same tables as
``doc/skew_schedule.rst``, and the handed-off timing views equal those from which
the integration notes' figures were printed.

CI
~~

``make ci`` in a fresh clone of 7ddf021, with an empty ``build/`` and an empty
``HOME``, passed in 590 s (9.8 minutes, against the aim of 20), right after the
runs above on an otherwise idle machine.

First candidate: c142fb6
~~~~~~~~~~~~~~~~~~~~~~~~

The first release candidate was commit c142fb6. It passed every run below, and was
then superseded: its top had a shift-mode hold margin of only +0.016 ns, whose
cause, an unbuffered ``scan_clk`` feed, was fixed in commit 3cfac48
(``runs/downhaul_rsw_signoff``, Repeaters on the scan clock feeds). Every run below
started from a clean clone of c142fb6 with an empty ``build/``.

Clean-clone sign-off of c142fb6
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff`` built both levels from their sources to GDS, ran ``signoff run
--record`` on each, slice first, and then the project's own checks. It passed in
1,692 s (28.2 minutes, on this machine's 15 cores, with ``signoff run -j 8``).

.. code-block:: text

   SIGNOFF PASS rsw_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS downhaul_rsw: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   own checks passed
   signoff passed at every level

The clone stood outside the project's usual folder, where the locked limits that
``lock`` compares against cannot be found, so ``lock`` was not applicable in this run;
it passed in the release runs below. ``git status`` was empty afterwards: the figures
that the run wrote to ``runs/signoff.csv`` equal the committed ones, which the README
of the time gave. Both levels' final DEF and netlists equal, byte for byte, those of
the work tree whose runs that README cited, and the own checks printed the same
figures (flat timing, clock insertion and skew, hold buffers, scan shift).

Release runs of c142fb6
^^^^^^^^^^^^^^^^^^^^^^^

``signoff run --release`` on each level, in the same clone after ``make signoff``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 76 s
   PASS  drc          3 of 3 items passed, 319 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rsw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        48 of 48 items passed, 64 s
   PASS  drc          3 of 3 items passed, 466 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 474 s
   PASS  mutants      2 of 2 items passed, 480 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS downhaul_rsw: 31 passed; not applicable: frozen, rebuilt, faults

The slice's run took 323 s and the top's 486 s. ``signoff/pending`` is empty, so
nothing was open. The record check compared each level's main figures with
``runs/signoff.csv`` and found them within its tolerance.

Hand-off of c142fb6
^^^^^^^^^^^^^^^^^^^

``make handoff`` in the same clone took 17 s, since every input was up to date, and
wrote ``build/handoff/rsw_slice`` (9 files and ``SHA256SUMS``, ``MANIFEST.tsv``) and
``build/handoff/downhaul_rsw`` (10 files, with ``skew_schedule.rst``). ``git
status`` was empty afterwards. The manifests name commit
c142fb608bdc367375153713a3bd1121ceb1fe2e with no uncommitted change. The top's
files:

.. code-block:: text

   1ad1fd40e5d2dd1f  downhaul_rsw.gds
   6e5155005af70aab  downhaul_rsw.lef
   f4b2bd07e1818162  downhaul_rsw_slow.lib
   022d9bf30fb0be72  downhaul_rsw_typ.lib
   3c5a158284889450  downhaul_rsw_fast.lib
   201e9b9d1a83035c  downhaul_rsw.v
   a26b273d47e80dc8  downhaul_rsw.spef
   4d32e73049dcf254  downhaul_rsw.func.sdc
   fb5f0b779e42f108  downhaul_rsw.shift.sdc
   5a01aa63d60943ad  skew_schedule.rst

(the first 16 hex digits of each sha256). The handed-off ``skew_schedule.rst`` holds
the same tables as ``doc/skew_schedule.rst``, and the handed-off timing views and
abstract equal those from which the integration notes' figures were printed.

CI of c142fb6
^^^^^^^^^^^^^

``make ci`` in a fresh clone of c142fb6, with an empty ``build/`` and an empty
``HOME``, passed in 607 s (10.1 minutes, against the aim of 20).

README status of release 2.1
----------------------------

This was the README's status of release 2.1 until release 3.0.

Status
~~~~~~

Release 2.1 is commit 157d7d1: revision B1 of both levels, a metal-only change of
release 2.0 (Downhaul-RSW plan, Revision B1): each pool sample is limited to -127
and 127, so that every sample can be negated, and ``ID`` reads 0x52535703. The slice rewires 14
spare gates between stage 4 and the output queue, the top 3 at the identity's read
register, and every cell keeps its master and place. The slice changes Metal1 to
Metal3 and one net's Metal4 segment, the top's own wiring Metal1 to Metal3, so the
merged top needs new Metal1 to Metal4 and Via1 to Via3 masks. Its figures below
come from the layouts that the flow of commit d053789 built in the work tree:
``signoff run --record`` said SIGNOFF PASS for ``rsw_slice_revb1`` and
``downhaul_rsw_revb1``, with ``frozen`` (base layers, held masks, pins, pin order,
outline), the goals of no cell added, removed, resized or moved and 36 and 9 nets
rerouted, and twelve faults each passing, and the own checks passed on both layouts
(``runs/rsw_slice_revb1``, ``runs/downhaul_rsw_revb1``, ``runs/release_2_1``).
A clean clone of 157d7d1 passed ``make signoff`` with the same figures,
``signoff run --release`` at both levels, ``make handoff``, ``make
signoff-releases`` and ``make ci`` (``runs/release.rst``, Release 2.1). Nothing is
pending in ``signoff/pending``.

Release 2.0 (bea68eb) stays buildable and signed off: ``make signoff-releases``
judges releases 1.0 to 2.0. Earlier releases are in ``runs/release.rst``.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures name the record in ``runs/`` that made them: revision B1's sign-off runs and
the own checks that ``make signoff`` runs on their layouts. The hand-off SDC figure
comes from the check of ``make handoff`` (``runs/release``).

.. csv-table::
   :header: "Target", "Limit", "Measured", "Status"
   :widths: 30 20 38 12

   "Pool sample limits, ``ID``", "-127 to 127, 0x52535703", "both limits on I and Q of every slice in the ``limits`` run, ``ID`` read; twelve faults caught at each level", "met"
   "Metal-only change", "no cell added, removed, resized or moved", "0, 0, 0, 0; 36 / 9 nets rerouted (goals 44 / 10)", "met"
   "Held masks, slice / top", "Metal4 and above", "held; the slice's one Metal4 segment and Via3 cut of the net that lost its loads excepted", "met"
   "``clk_core`` setup, slow", "8.5106 ns", "slice +0.625 ns, top +0.388 ns", "met"
   "Hold, func, shift and capture, every corner", "0 ns", "slice +0.135 ns, top +0.129 ns (fast, every mode)", "met"
   "``scan_en`` change in capture", "tester's 20 ns", "slice and top timed in capture mode; top setup +7.867 ns (slow)", "met"
   "Flat timing across the hierarchy", "0 ns", "func +0.497 / +0.133 ns, shift +11.807 / +0.133 ns, capture +8.225 / +0.133 ns (setup / hold)", "met"
   "Insertion delay, slice / hierarchy", "2.7 / 5.1 ns", "1.598 / 2.644 ns", "met"
   "Skew, slice / hierarchy", "0.6 / 0.8 ns", "0.130 / 0.236 ns", "met"
   "Skew schedule, planned against routed", "150 ps", "worst 70 ps (ring banks' ``A_CLK``)", "met"
   "Hold buffers, slice / top", "10% of cell area", "0.85% / 3.40%", "met"
   "Spare groups within reach, slice / top", "200 / 250 um in revision B", "revision B: worst 198.1 um / 234.9 um; after the change, not required: 441 um / 441 um to a whole free group", "met"
   "Spare cells, slice / top", "about 1.5 to 3.5% of logic cells", "1.36% / 4.16% (1.78% / 5.44% with their tie cells)", "top over"
   "Tie cells of the logic, top", "at most 410", "357 (slice 102), every pin within 40 um", "met"
   "Slice input ports", "one buffer each", "146 of 146, ``scan_en`` included (sign-off port buffers)", "met"
   "Slice utilization and outline", "53%, 1.5:1", "53.00% synthesized; placed 55.44%, 56.14% with the spares; 1.5:1", "met"
   "Die area, slice / top", "1,000,000 / 7,650,000 um2", "999,274 / 7,646,520 um2", "met"
   "Outline, pins and pin order", "those of release 1.2", "equal (sign-off ``frozen``, both levels)", "met"
   "Channels between slices", "40 um", "40 um", "met"
   "Static IR drop per rail", "1.5% per level", "slice 0.042%, top 0.078% (workload)", "met"
   "Power on the workload, typical corner", "none", "15.87 mW per slice, 77.90 mW at the top with the slices as estimates", "recorded"
   "Router DRC, KLayout DRC, LVS, antennas", "none", "0, 0, clean, 0 at both levels", "met"
   "Slice throughput", "1000 samples per 1000 cycles", "1000 on every slice (workload run)", "met"
   "Testbench, gate-level runs", "every run passes", "24 of 24 items on both netlists of each level", "met"
   "Coverage, lines and branches", "90%", "100% and 100% at both levels, no exclusion", "met"
   "Mutants, all and control logic", "85% and 70%", "slice 28 of 30 and 20 of 20, top 28 of 30 and 19 of 20", "met"
   "Scan shift, ten chains", "every bit through", "960 bits compared, 0 wrong, longest chain 2,095 cells", "met"
   "Scan capture, every flop", "every flop takes its D", "4,190 / 19,014 flops checked, 0 wrong (slice / top)", "met"
   "Cells per slice / top", "estimate 17,000 / 14,000", "19,288 / 10,505 synthesized (``CONTEXTS`` = 6)", "off estimate"
   "Cells over all levels", "about 82,000", "83,833 logic cells (sign-off's ``all_levels_cells``)", "near estimate"
   "Hand-off SDC against the project's constraints", "1 ps, every port and endpoint", "0.000 ps, both levels, three modes, three corners (``runs/release``)", "met"

The slice is about 14% above its cell estimate at the smallest legal ``CONTEXTS``,
and neither level was padded or cut. The top's spare cells are a larger share than
expected because its logic is spread over the bank column, the middle column and the
strip east of the slices, and the area to cover, not the cell count, sets the number
of groups (Downhaul-RSW plan, Revision B).
