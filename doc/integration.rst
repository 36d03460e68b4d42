Downhaul-RSW integration notes
==============================

Downhaul-RSW (``downhaul_rsw``) is a hard block of 2,218.08 x 3,447.36 um in IHP
SG13G2, on one supply pair (VDD, VSS) at a nominal 1.2 V. It takes the four
front-end bands (L1/E1, L2, L5/E5a, E6) on its west edge, keeps 100.1 us of each in
ring buffers, and sends one resampled stream to each of the four correlator pools
from its east edge. It contains eight two-port 512x32 ring banks
(``RM_IHPSG13_2P_512x32_c2_bm_bist``, two per band) in a west column, the bank
arbiter, the crossbar, the configuration bridge and the register-ring node in a
middle column, and four copies (``u_slice0`` to ``u_slice3``, north to south) of
the hardened slice ``rsw_slice`` on the east. Each slice is 1,218.24 x 820.26 um and
holds six stream contexts and two single-port 64x64 coefficient banks
(``RM_IHPSG13_1P_64x64_c2_bm_bist``). The outlines are derived in the Downhaul-RSW
plan, Outlines at RTL freeze, and the abstract gives the same size.

We hand off both levels. The chip needs the top's views to place and time the
block. The slice's views are included because the top's views and flat timing are
built on them.

The README gives the sign-off status of each level. Measured figures below name the
run record they come from. The handed-off files are those of release 3.1, which is
revision C's slice (``runs/rsw_slice_revc``) with revision C1's top
(``runs/downhaul_rsw_revc1``). Release 3.0 is revision C of both levels
(``runs/downhaul_rsw_revc`` for its top), laid out again for 133.33 MHz, and
release 2.1 is revision B1 of both levels (``runs/rsw_slice_revb1``,
``runs/downhaul_rsw_revb1``), a metal-only change of release 2.0's revision B.

Figures said to be measured on release 3.1's hand-off were taken on the folders
that ``make handoff`` wrote in ``build/handoff`` from the signed-off layouts, with
its checks in ``build/checks/handoff`` (``runs/release.rst``, Release 3.1, names the
clean clone). ``MANIFEST.tsv`` in each folder gives every file's source. Each
level's GDS is the one that its sign-off run judged, and the other files come from
the same layout. Figures of the own checks come from ``make own-checks-revc1`` on
the same layouts, and sign-off's from the record runs. The slice is release 3.0's,
so its figures below hold for release 3.1. A top's figure marked 3.0 is release
3.0's, and where release 3.1's differs it is given beside it. A figure that is
release 2.1's or earlier says so, with the reason why it holds.

Changes from release 3.0
------------------------

Release 3.1 mends the register-ring node and lays the top out again on the same
slice (Downhaul-RSW plan, Revision C1). For the chip it is a drop-in for release
3.0: the top's ports, pins, pin order and outline are release 2.1's (sign-off's
``frozen`` found no change), the slice is the same build, and the version and
``ID`` are unchanged.

* A frame that ``rst_ring_n`` cuts, or whose byte 0 reaches the node within three
  ``clk_ring`` cycles after the release, is now dropped whole, so the next node
  sees no frame from it (Downhaul-RSW interface, Register ring). A host that
  starts a frame at once after releasing a node's ring reset must expect no answer
  to it and send it again.
* The top's ``func`` SDC bounds the path from ``rst_core_n`` to each slice's reset
  pin by 3.5 ns, naming the port in both lines, so a chip timer that reads the
  hand-off SDC applies the bound. In release 3.0's SDC the one-period bound from
  the port took precedence. The chip's own bound on ``rst_core_n`` is unchanged.
* The top's views, netlist, parasitics, GDS and skew schedule are new. The figures
  that the chip reads change as follows (release 3.1's hand-off against release
  3.0's, the same scripts):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - ``clk_core`` insertion in the merged views, slow
     - 1.854 to 2.743 ns
     - 2.042 to 2.647 ns
   * - ``clk_adc`` insertion, slow
     - 1.461 to 2.068 ns
     - 0.845 to 1.320 ns
   * - ``clk_ring`` insertion, slow
     - 0.817 to 0.847 ns
     - 0.842 to 0.913 ns
   * - ``scan_clk`` insertion, slow
     - 1.843 to 2.882 ns
     - 1.678 to 3.312 ns
   * - Ring banks' ``B_CLK`` offsets
     - -0.570 to -0.798 ns, one a bank
     - -0.383 to -0.486 ns, each at its band's channel arrival, within 27 ps of plan
   * - ``scan_en`` slack in capture, slow setup and hold
     - 9.443, 0.620 ns
     - 9.910, 0.523 ns
   * - Static IR drop, worst rail
     - 0.080%
     - 0.106%
   * - Power on the workload, typical
     - 89.60 mW
     - 89.74 mW
   * - Hand-off SDC against the project's constraints
     - 0.000 ps
     - 0.000 ps, 165 ports and 6,452 endpoints timed in ``func``

Changes from release 2.1
------------------------

Revision C lays both levels out again with ``clk_core`` at 7.5 ns, so that the block
runs at up to 133.33 MHz (Downhaul-RSW plan, Revision C). For the chip it is a
drop-in for release 2.1. The top's ports, the shape, layer and place of every pin,
the pin order and the outline are those of release 2.1, so a chip floorplan and
route made for release 2.1 take revision C as they are. Sign-off's frozen check
compares the ports, pins, pin order and outline of revision C's routed top with
release 2.1's routed top (keys ``ports``, ``pins``, ``pin_order`` and ``outline``
of ``signoff/downhaul_rsw_revc.toml``), and the ports and outline of the slice with
release 2.1's routed slice. Both record runs found no change. The slice's pins did
not move either. The pin sections of both levels' routed DEF, from which the
hand-off was written, equal release 2.1's.

The function and ``ID`` (0x52535703, version 0x03) are exactly those of release
2.1, so software cannot tell the grade from a register.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 2.1
     - Revision C
   * - ``clk_core``
     - up to 117.5 MHz (8.5106 ns)
     - up to 133.33 MHz (7.5 ns)
   * - ``clk_core`` setup uncertainty and the bounds of its crossings and reset
     - 0.2553 ns, 8.5106 ns
     - 0.225 ns, 7.5 ns (3% and one period, as before)
   * - pool link budgets at the top's ports
     - 5.53 ns on the outputs and on ``poolN_ready``
     - 5.53 ns on the outputs and on ``poolN_ready``, unchanged
   * - slice output stage
     - one output register
     - a queue of two output registers, with the same valid/ready link and credits
   * - slice's own pool budgets
     - ``pool_ready`` 5.8 ns, outputs 5.8 ns
     - ``pool_ready`` 5.9 ns and outputs 6.0 ns, the top's 5.53 ns plus the top's
       own share on revision C's routed top
   * - slice's timing model
     - release 2.1's views
     - new views at every corner and mode, from revision C's slice and its
       constraints
   * - ring banks' ``B_CLK`` offset
     - -0.40 ns at all eight banks
     - one planned offset for each bank, -0.570 to -0.798 ns, set at the top's
       global route
   * - spare cells
     - 14 used in four slice groups, 3 in one top group
     - 24 groups in the slice and 46 at the top, none used
   * - masks
     - new Metal1 to Metal4 and Via1 to Via3
     - every layer, since both levels are laid out again, so no mask list is
       handed off

The slice's pool budgets stand in ``constraints/rsw_slice_revc.func.sdc`` and apply
at the slices' pins inside the block. The chip sees them only through the slice's
views, in a flat run. The other budgets of the slice follow the top's shares in the
same way (Downhaul-RSW plan, Revision C, Slice ports).

The hand-off SDC agrees with the project's constraints as it did for release 2.1.
``make check-handoff-sdc``, which ``make handoff`` runs before it writes a level's
folder, now compares the functional files with ``constraints/rsw_slice_revc.func.sdc``
and ``constraints/downhaul_rsw_revc.func.sdc``, and the shift and capture files with
revision B's (see Hand-off constraints).

Each ring bank's ``B_CLK`` is offset on its own. The top's flow sets each bank's
offset at global route from the slacks of its read into the capture register and
of its address path, and the skew schedule in the top's folder lists each bank's
planned and routed latency (see Clock offsets).

The following did not change: the top's ports, pins, pin order and outline, the
slice's ports, pins and outline, the function and the registers, the modes and
their case analysis, ``clk_adc``, ``clk_ring`` and ``scan_clk``, every budget at the
top's ports, the shift and capture constraints of both levels, the structure of the
views (merged and per-mode Liberty), and the reset and clock requirements.

Changes from release 2.0
------------------------

Release 2.1 changes revision B's routed layouts by metal and via masks alone
(Downhaul-RSW plan, Revision B1). For the chip it is a drop-in for release 2.0, on
wafers held at the base layers.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 2.0
     - Release 2.1
   * - pool samples
     - limited to -128 and 127
     - limited to -127 and 127, so that each can be negated
   * - ``ID``
     - 0x52535702
     - 0x52535703
   * - spare cells used
     - none
     - 14 in four groups of the slice, 3 in one group of the top, marked with the
       net that each drives in ``LEVEL_spares.tsv``
   * - masks
     - \-
     - the slice changes Metal1 to Metal3, Via1 and Via2, and one Metal4 segment
       and Via3 cut; the top's own wiring changes Metal1 to Metal3, Via1 and Via2.
       The merged top therefore needs new Metal1 to Metal4 and Via1 to Via3 masks,
       as ``LEVEL_masks.rst`` lists with the area of each difference.

The following did not change: every cell, its master and place, the fill and the
tie cells (the base layers), the ports, pin shapes and layers, pin order, outline
and supply pins of both levels (sign-off's frozen check against revision B), the
modes, clocks, port budgets and constraints, the structure of the views, and the
reset and clock requirements. Timing moved only on the paths that the change
touched. The before-and-after figures of both levels are in ``runs/release_2_1``.

Changes from release 1.2 to release 2.0
---------------------------------------

Release 2.0 lays both levels out again from the RTL (Downhaul-RSW plan, Revision B;
Downhaul-RSW physical flow, Revision B (release 2.0)). Every file of the hand-off is
new: netlists, SPEF, GDS, abstracts and timing views. The slice's RTL is the
released one, and the top's is release 1.1's function, unchanged in release 1.2.
For the chip, release 2.0 is a drop-in for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.2
     - Release 2.0
   * - slice layout
     - release 1.0's (commit 91232c8)
     - revision B (``runs/rsw_slice_revb``)
   * - top layout
     - ECO 2 on release 1.1's routed top
     - revision B (``runs/downhaul_rsw_revb``)
   * - spare cells
     - none
     - 25 groups in the slice and 47 at the top, 17 cells each (``spare_gNNN_KK``
       and their tie cells ``spare_gNNN_tie_K``), listed in ``LEVEL_spares.tsv``
   * - tie cells of the logic, slice and top
     - 410 and 2,054, one for each tied pin
     - 102 and 357, shared by up to 8 pins within 40 um (``tie_shared_*``)
   * - slice input ports
     - ``scan_en`` drives two ``SCE`` pins with no buffer
     - every input but the clocks drives one buffer, ``scan_en`` included
   * - slice capture mode
     - holds ``scan_en`` at 0, and its view is written with that case analysis
       taken off
     - leaves ``scan_en`` free with the tester's budget, and its view carries the
       arcs of ``scan_en`` through its port buffer
   * - antenna diodes at the top
     - 952, one at every slice input and every gate that a slice output drives
     - 1, repaired from the antenna figures of the slice abstract
   * - hold in func, shift and capture
     - capture closed at the top by ECO 2
     - closed in the flow at both levels, with no ECO

The following did not change: the ports, pin positions and layers, the outline and
the supply pins of both levels (sign-off's frozen check found them equal to release
1.2's, ``runs/rsw_slice_revb`` and ``runs/downhaul_rsw_revb``, and the pin shapes
of the handed-off abstracts equal release 1.2's), the modes and their clocks, the
port budgets, the func and shift constraints of both levels and the top's capture
constraints, the structure of the views (merged and per-mode Liberty), and the
reset and clock requirements. The before-and-after figures of both levels are in
``runs/release_2_0``.

Hand-off views
--------------

``make handoff`` gathers the finished files of each level of revision C in
``build/handoff/<level>/`` under the level's name. It first makes whatever is out of
date through the targets below. Each level is gathered in a folder of its own, which
takes the level's place only when every file is there. Beside the files it writes
``SHA256SUMS`` and ``MANIFEST.tsv``. The manifest gives, for each file, its sha256,
its source and the make target and log that made it, under the commit of the
checkout. A checkout with uncommitted changes is marked so on the manifest's commit
line, and such a hand-off should not go to the chip. The manifest's second line
names the layouts handed off. Before the slice's folder is written, the spare check
of each level runs on its layout and lists its spare cells. Before the top's folder
is written, the top's bank offsets from global route join the planned schedule, the
clock checks of both levels run again on the layouts being handed off, and the skew
schedule is written from them into the top's folder. Every SDC file is refused if
it names an absolute path or sources a script.

``make handoff HANDOFF_RELEASE=2.1`` gathers release 2.1's files again into
``build/handoff-2.1/<level>/``, with the checks in ``build/checks/handoff-2.1``. Its
folders also hold each level's mask list (``LEVEL_masks.rst``), the layers whose
geometry differs from release 2.0's GDS with the area of each difference. Revision C
has no mask list.

.. list-table::
   :header-rows: 1
   :widths: 28 8 44 20

   * - File
     - Level
     - Contents
     - Made by
   * - ``downhaul_rsw.gds``
     - top
     - the whole layout of revision C, with the slices, ring banks and the kit's
       cells merged in
     - ``downhaul_rsw_revc-gds``
   * - ``downhaul_rsw.lef``
     - top
     - abstract, signal pins on Metal3 and Metal4, supply pins on TopMetal2, every
       layer from Metal1 to TopMetal2 blocked over the outline
     - ``downhaul_rsw_revc-views`` (slow functional session)
   * - ``downhaul_rsw_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - top
     - merged timing view of one corner each, with the arcs of all three modes
     - ``downhaul_rsw_revc-views``
   * - ``downhaul_rsw_<mode>_<corner>.lib``
     - top
     - timing view of one mode (``func``, ``shift``, ``capture``) and one corner,
       nine files
     - ``downhaul_rsw_revc-views``
   * - ``downhaul_rsw.v``
     - top
     - routed netlist, with the slices as four instances of ``rsw_slice``
     - ``downhaul_rsw_revc-finish``
   * - ``downhaul_rsw.spef``
     - top
     - parasitics of the top's own nets
     - ``downhaul_rsw_revc-finish``
   * - ``downhaul_rsw.func.sdc``, ``.shift.sdc``, ``.capture.sdc``
     - top
     - constraints of each mode, which load on their own
     - ``handoff``, from ``constraints/`` (func from
       ``constraints/downhaul_rsw_revc.func.sdc``)
   * - ``skew_schedule.rst``
     - top
     - scheduled clock offsets of both levels, planned and routed, measured on the
       handed-off layouts, with each ring bank's ``B_CLK`` on a row of its own
     - ``handoff``, from the clock checks
   * - ``downhaul_rsw_spares.tsv``
     - top
     - the spare cells of the top's own 46 groups, a used one with the net that
       it drives
     - ``handoff``, from ``check-spares-downhaul_rsw``
   * - ``rsw_slice.gds``
     - slice
     - the slice's layout with its coefficient banks and cells
     - ``rsw_slice_revc-gds``
   * - ``rsw_slice.lef``
     - slice
     - abstract, signal pins on Metal3 with their antenna areas, supply pins on
       TopMetal1
     - ``rsw_slice_revc-finish``
   * - ``rsw_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - slice
     - merged timing view of one corner each, with the arcs of all three modes
     - ``rsw_slice_revc-views``
   * - ``rsw_slice_<mode>_<corner>.lib``
     - slice
     - timing view of one mode and one corner, nine files
     - ``rsw_slice_revc-views``
   * - ``rsw_slice.v``, ``rsw_slice.spef``
     - slice
     - routed netlist and parasitics of one copy
     - ``rsw_slice_revc-finish``
   * - ``rsw_slice.func.sdc``, ``.shift.sdc``, ``.capture.sdc``
     - slice
     - constraints of each mode, which load on their own
     - ``handoff``, from ``constraints/`` (func from
       ``constraints/rsw_slice_revc.func.sdc``, capture from
       ``constraints/rsw_slice_revb.capture.sdc``)
   * - ``rsw_slice_spares.tsv``
     - slice
     - the spare cells of one copy's 24 groups, a used one with the net that it
       drives
     - ``handoff``, from ``check-spares-rsw_slice``
   * - ``SHA256SUMS``, ``MANIFEST.tsv``
     - both
     - checksums, and each file's source, target and log under the commit
     - ``handoff``

Each spare list has one row for each spare cell, with its group, instance, cell,
the x and y of its placement in um, in the level's own coordinates, and for a
spare that a metal-only change rewired, the net that it drives (empty for a free
one). A slice's rows hold for each copy under its instance name
(``u_slice2/spare_g004_07``, for example), and the top's list holds the top's own
groups alone. Revision C's slice has 408 spare cells and its top 782, of which 96
and 184 are the groups' tie cells, and every group is whole and free. Every input
of a free spare is tied low and every output is open, so a chip-level step must
neither remove nor move them as unused logic. The Downhaul-RSW plan, Spare cells,
gives the mix of a group and the reach within which every logic cell finds one.
Revision C meets that reach again, with 197.6 um of 200 um in the slice and
236.2 um of 250 um at the top (the spare checks of the hand-off,
``build/checks/revc/LEVEL/spare_distance.log``). Release 2.1 had 425 and 799 spare
cells and used 14 spares of four slice groups and 3 of one top group.

The corners are those of the kit's views: slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -40 C, with the SRAM views at -55 C). Each timing view is
written in a session that loads only its own corner, because with several corners
loaded the fast view takes the slow clock-to-output and hides hold misses. Every
view is written from the constraints without their ``set_driving_cell`` lines, so
that no driving cell is counted into the arcs.

For each corner each level's view is written three times, in one session for each
mode, from the functional, shift and capture constraints. These are the per-mode
views. ``flow/lib/merge_views.py`` then merges them into one Liberty per corner. It
keeps the functional view's pins, adds the timing groups of the shift and capture
views to them and marks ``scan_clk`` as a clock. Every arc of the functional views
is related to a functional clock, and every arc of the shift and capture views to
``scan_clk``. Each merged slice view therefore has:

* ``clk_core`` arcs of functional mode on the fetch, pointer, configuration, pool,
  scan and reset pins,
* ``scan_clk`` arcs of shift and of capture on the same pins: setup and hold on
  ``scan_in``, ``rst_core_n`` and the data inputs, and clock to output on
  ``scan_out`` and the data outputs,
* setup and hold of ``scan_en`` against ``scan_clk``, from the capture view alone,
  through the port buffer to the scan enables and clock gates behind it,
* the clock-tree insertion of both ``clk_core`` and ``scan_clk``.

``scan_mode`` has no arcs, since every mode holds it by case analysis. Each
revision's slice build keeps one merge for each corner, of all three modes
(``build/rsw_slice_revc/rsw_slice_<corner>.lib`` for revision C). The top of the
same revision is built on it, and the hand-off takes it under the level's name.

The top's views see the slices through that merge of the same corner. Each merged
top view has:

* arcs of ``clk_core``, ``clk_adc`` and ``clk_ring`` in functional mode, on the ports
  that the functional constraints time against each clock,
* ``scan_clk`` arcs of shift and of capture: setup and hold on every input that the
  tester drives (``scan_in``, the resets and the data inputs), and clock to output
  on every output,
* setup and hold of ``scan_en`` against ``scan_clk``, from the capture view alone,
* the clock-tree insertion of all four clocks.

The views leave out the following:

* Mode. No arc carries a mode condition, so the timer applies every arc whose clock
  runs. The case analysis that this requires is given under Clocks.
* Exceptions given with ``-to`` or ``-through``, which are not carried into a view.
* Power. The views hold no internal or leakage power, so the block's power must be
  taken from the figures under Supplies and power grid.
* Corners of the parasitics. One SPEF serves every corner, because the kit's
  extraction rules hold a single model (Downhaul-RSW physical flow, Views).

To time the block flat, read ``downhaul_rsw.v`` with ``rsw_slice.v``, the top's SPEF
at the top and the slice's SPEF once for each of ``u_slice0`` to ``u_slice3``. The
Downhaul-RSW skew schedules were measured that way, and so is the project's flat
timing check. A flat run of revision C then sees 1,846 spare outputs that drive
nothing, 598 at the top and 312 in each slice, with no parasitics. They carry no
path, so a run that guards against drivers without parasitics must count them
apart, as the project's flat timing check does. The same run finds 278 other
drivers without parasitics, every one of them unloaded, 256 of them the ``A_DOUT``
pins of the ring banks' write ports (the flat timing check of ``make
own-checks-revc``, ``build/checks/revc/downhaul_rsw/flat/annotation.txt``).

Views by run
------------

Each run reads the views of its own mode where it can. The merged view serves a tool
that takes one Liberty per corner for every mode, such as chip placement, clock-tree
synthesis or a multi-mode timing run with one library set. A run that reads
``downhaul_rsw.v`` with the slice's views takes the slice's view of the same kind.

.. list-table::
   :header-rows: 1
   :widths: 26 30 24 20

   * - Run
     - Top's view
     - Slice's view, under ``downhaul_rsw.v``
     - Constraints
   * - chip sign-off, functional mode
     - ``downhaul_rsw_func_<corner>.lib``
     - ``rsw_slice_func_<corner>.lib``
     - ``downhaul_rsw.func.sdc``
   * - chip sign-off, shift mode
     - ``downhaul_rsw_shift_<corner>.lib``
     - ``rsw_slice_shift_<corner>.lib``
     - ``downhaul_rsw.shift.sdc``
   * - chip sign-off, capture mode
     - ``downhaul_rsw_capture_<corner>.lib``
     - ``rsw_slice_capture_<corner>.lib``
     - ``downhaul_rsw.capture.sdc``
   * - a tool that takes one Liberty per corner, in any mode
     - ``downhaul_rsw_<corner>.lib``
     - ``rsw_slice_<corner>.lib``
     - that of the mode, with its case analysis

Every view needs the case analysis of its mode at the block's ports (see Clocks).
Under it the merged view is safe in each mode, because every arc that it adds to the
mode's own view is either inert or a real path of the scan cycle:

* Functional mode. ``scan_clk`` is held low, so no arc of the shift and capture views
  is timed. The arcs on the functional clocks are those of the functional view.
* Shift mode. The functional clocks are held low, so the functional arcs are inert.
  The capture arcs are timed. They are paths of the capture cycle on the same clock
  (``scan_mode`` is 1 in both modes) and hold there, so in shift mode, where
  ``scan_en`` at 1 makes them inactive, they can only be pessimistic. The ``scan_en``
  arcs carry no path while the chip holds ``scan_en`` at 1.
* Capture mode. The functional arcs are inert for the same reason. The shift arcs
  (``scan_in`` into the scan flops, the flops to ``scan_out``) are timed as well.
  They are the shift edges just before and after the capture edge, which capture
  mode times anyway, so they are not optimistic either.

We checked these statements on the handed-off view files of release 2.0 at every
corner. Release 2.1's views come from the same scripts, on layouts whose cells,
clock trees and boundaries are release 2.0's, and were not checked again in this
way. Revision C's views come from the same scripts on new layouts and were not
checked in this way either. The hand-off SDC check below was run on the views of
both. In the functional views every arc is related to ``clk_core`` (slice) or to
``clk_core``, ``clk_adc`` and ``clk_ring`` (top), and in the shift and capture views
every arc is related to ``scan_clk``, the clock pins' own insertion aside. At both
levels the capture view has exactly the shift view's pins, related pins and timing
types, plus setup and hold on ``scan_en``. Their tables agree within 0.34 ps (the
slice's clock-to-output on ``pool_valid`` at the slow corner), and within 0.07 ps at
the top. Release 1.2's slice had one exception of 69.6 ps on ``cfg_rdata[18]``,
which revision B no longer has. The shift and capture views thus differ in little
but ``scan_en``, because the timer checks both the data input and the scan input of
a scan flop whatever ``scan_en`` selects. In shift mode, for example,
``fetch_word_data[0]`` is timed into the ``D`` pins of the window registers.

We also timed the handed-off top of release 2.0 in each mode at the slow and fast
corners, once with the slice's merged view and once with the slice's view of that
mode, using the hand-off SDC. Worst setup and hold slack were the same in each of
the six runs, and the same ports and endpoints were timed. No slack differed by
more than 1.02 ps (hold on ``scan_out[6]`` at the slow corner in shift mode, the
merged view worse), and none was better with the merged view by more than 0.11 ps.

Ports and budgets
-----------------

Pins are on the edges below. Positions along the west and east edges are y values,
and those along the north and south edges are x values. They were first printed
by ``scripts/view_figures.py`` from release 1.0's abstract
(``runs/downhaul_rsw_signoff``), and the same script on the handed-off abstracts of
releases 2.0, 2.1 and 3.0 prints the same positions and layers. The handed-off
abstract is the reference.

The budgets are those of ``constraints/downhaul_rsw_revc.func.sdc``, the same as
release 2.1's ``constraints/downhaul_rsw.func.sdc``. Each delay is the
part of the cycle that lies outside the block, counted from the mean register
arrival of its clock. The chip must fit its own launch or capture and its route
into that part.

.. list-table::
   :header-rows: 1
   :widths: 12 28 22 10 14 14

   * - Edge, layer
     - Ports
     - Position (um)
     - Clock
     - Input delay max, min (ns)
     - Output delay max, min (ns)
   * - west, Metal3
     - ``adc_l1``, ``adc_l2``, ``adc_l5``, ``adc_e6``, each at its band's bank channel
     - 2,992 to 2,998, 2,132 to 2,138, 1,280 to 1,286, 449 to 455
     - ``clk_adc``
     - 11.0, 0.0
     -
   * - west, Metal3
     - ``clk_adc``, ``rst_adc_n``
     - 1,734.2, 1,735.9
     -
     -
     -
   * - east, Metal3
     - ``poolN_valid``, ``_ctx``, ``_epoch``, ``_i``, ``_q`` (N = 0 to 3), each
       pool's group beside its slice
     - 2,955 to 2,973, 2,095 to 2,113, 1,234 to 1,253, 374 to 393
     - ``clk_core``
     -
     - 5.53, 0.0
   * - east, Metal3
     - ``poolN_ready``, in its pool's group
     -
     - ``clk_core``
     - 5.53, 0.0
     -
   * - north, Metal4
     - ``reg_ring_in_data``, ``reg_ring_in_frame``
     - 842 to 911, the whole north group
     - ``clk_ring``
     - 16.0, 0.0
     -
   * - north, Metal4
     - ``reg_ring_out_data``, ``reg_ring_out_frame``
     -
     - ``clk_ring``
     -
     - 16.0, 0.0
   * - north, Metal4
     - ``clk_ring``, ``rst_ring_n``
     -
     -
     -
     -
   * - south, Metal4
     - ``clk_core``, ``rst_core_n``, ``scan_clk``, ``scan_mode``, ``scan_en``
     - 706 to 955, the whole south group
     -
     -
     -
   * - south, Metal4
     - ``scan_in``, ``scan_out``
     -
     - ``clk_core``
     - 2.0, 0.0
     - 2.0, 0.0

In shift mode (``constraints/downhaul_rsw.shift.sdc``) every input but the clocks,
``scan_mode`` and ``scan_en`` has an input delay of 20.0 ns maximum and 0.0 ns
minimum against ``scan_clk``, the resets included, and every output has an output
delay of 20.0 and 0.0 ns. Capture mode (``constraints/downhaul_rsw.capture.sdc``)
has the same budgets and gives ``scan_en`` the same input delay (see Scan).

In functional mode the resets carry no input delay. Each is bounded from its port by
one period of its own clock without clock latency (7.5 ns for ``rst_core_n``,
8.5106 ns in release 2.1, 24.4379 ns for ``rst_adc_n`` and 40.0 ns for
``rst_ring_n``) and has no hold check.

All inputs are driven by ``sg13g2_buf_4`` and all outputs load 20 fF in every mode,
with a 5% derate on cell and net delays. A minimum delay of 0 ns means that an input
must not change before the block's registers have taken the edge, and that the block
holds each output until they have.

The project's constraints take the reference of each budget from
``at_mean_arrival``, a procedure that they load with the sign-off command's SDC
helper. The handed-off SDC files need no such procedure (see Hand-off constraints).
The slice's own budgets are derived in the Downhaul-RSW physical flow, Port budgets,
and revision C's in the Downhaul-RSW plan, Revision C, Slice ports.

Hand-off constraints
--------------------

``make handoff`` writes each level's ``LEVEL.func.sdc``, ``LEVEL.shift.sdc`` and
``LEVEL.capture.sdc`` itself (``scripts/handoff_sdc.tcl``). OpenROAD reads the
handed-off netlist and SPEF at the slow, typical and fast corners together, reads
the project's constraints behind the clock tree as the flow does, and writes them
out with ``write_sdc``. Every port delay then names one register's clock pin as its
reference (``-reference_pin``), the one nearest the mean arrival at all three
corners, so that one file serves every corner. Clocks, uncertainties, case analysis,
derates, driving cells, loads, the bounds on resets and clock crossings and the hold
exceptions are written as the project sets them. The comments that give each
exception's reason are not carried over, and the reasons stand in ``constraints/``.

Before a level's files take their place, a check (``make check-handoff-sdc`` on its
own, ``scripts/handoff_sdc_check.sh``) reads each file in a fresh OpenSTA session of
one corner with nothing but the level's hand-off netlist, SPEF and slice views and
the kit's Liberty. Any message of the SDC reader fails it. It then compares the
worst setup and hold slack of every port and every timed endpoint with the project's
own constraints on the same netlist and SPEF, and fails on a difference over 1 ps or
on a slack that only one side has. For revision C the functional files are
compared with ``constraints/rsw_slice_revc.func.sdc`` and
``constraints/downhaul_rsw_revc.func.sdc``, and the shift and capture files with
revision B's. ``runs/release`` gives the figures of releases 1.1 and 1.2. On the
files of releases 2.0 and 2.1 both levels agree to 0.000 ps in every mode at every
corner (the clean-clone runs are in ``runs/release.rst``), and so they do on
release 3.0's (``build/checks/handoff/LEVEL/summary.tsv``):

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Ports timed, func, shift, capture
     - Endpoints, func, shift, capture
     - Largest difference
   * - ``rsw_slice``
     - 3.0
     - 226, 226, 227 of 231
     - 10,764, 10,763, 15,074
     - 0.000 ps at every corner
   * - ``rsw_slice``
     - 2.0
     - 226, 226, 227 of 231
     - 10,683, 10,682, 14,966
     - 0.000 ps at every corner
   * - ``downhaul_rsw``
     - 3.0
     - 165, 165, 166 of 171
     - 6,449, 6,442, 8,732
     - 0.000 ps at every corner
   * - ``downhaul_rsw``
     - 2.0
     - 165, 165, 166 of 171
     - 6,445, 6,442, 8,732
     - 0.000 ps at every corner

The untimed ports are the clock ports, the ports under case analysis and, in the
slice, ``fetch_word_tag[0]``, which nothing reads. In capture mode ``scan_en`` is
timed at both levels, and release 2.0's slice in capture mode times 4,284 endpoints
more than release 1.2's: the ``SCE`` pins of its 4,190 scan flops and of its 94 clock
gates. Sign-off times each corner in a session of its own, where the
SDC helper may pick another reference register. On the layouts of release 1.0 that
moved a budget by at most 1.7 ps (``clk_core`` of the top at the fast corner), which
the hand-off files do not follow. This was not measured again on revision B or C.

Clocks
------

The block has four clock ports, and no clock is divided or generated inside it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
     - Setup uncertainty
   * - ``clk_core``
     - 7.5 ns (133.33 MHz)
     - slices, arbiter, crossbar, ring reads, registers, pool links
     - 0.225 ns
   * - ``clk_adc``
     - 24.4379 ns (40.92 MHz)
     - band packers and ring writes, asynchronous to the others
     - 0.7331 ns
   * - ``clk_ring``
     - 40 ns (25 MHz)
     - register-ring node, asynchronous to the others
     - 1.2 ns
   * - ``scan_clk``
     - 40 ns (25 MHz)
     - every flop in shift and capture mode
     - 1.2 ns

Periods and uncertainties are those of ``constraints/downhaul_rsw_revc.func.sdc``,
``constraints/downhaul_rsw.shift.sdc`` and ``.capture.sdc``. Release 2.1 runs
``clk_core`` at up to 8.5106 ns (117.5 MHz) with 0.2553 ns. Hold uncertainty is
0.05 ns on every clock. The crossings between the three functional clocks are
synchronized inside the block and bounded by one ``clk_core`` period, so the chip
needs no phase relation among them.

The block's constraints hold the following values by case analysis at its ports,
and chip-level constraints must hold the same in each mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk_core``, ``clk_adc``, ``clk_ring``
     - ``scan_clk``
   * - functional
     - 0
     - 0
     - running
     - 0
   * - shift
     - 1
     - 1
     - 0
     - running
   * - capture
     - 1
     - from the tester, timed at both levels (see Scan)
     - 0
     - running

With ``scan_mode`` at 1 every clock mux passes ``scan_clk``. The timer carries the
held values through the top's buffer trees to the slices' ``clk_core`` and
``scan_clk`` pins. Because the views' arcs carry no mode condition, a run with both
kinds of clock running at a slice pin or at the block's ports would apply the arcs
of the functional and the scan modes at once. This holds for every run that reads
the views: a chip run that reads the top's views, and one that reads
``downhaul_rsw.v`` with the slice's views.

Resets
------

Each reset is active low, asserts asynchronously and is released through a
two-flop synchronizer in every domain that it reaches. The minimum lengths below
count cycles of the slowest clock that the reset reaches, so those clocks must run
while the reset is held (Downhaul-RSW interface, Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - A reset of this domain alone
   * - ``rst_core_n``
     - 240 ns
     - clears the slices, arbiter, crossbar, pointer synchronizers, registers and the
       core half of the bridge. The pool links offer nothing (``poolN_valid`` is 0).
       Frames still pass the ring node, and an access to this block answers 0x02
       and changes nothing while the reset lasts. An access whose byte 8 arrives
       within four ``clk_ring`` cycles after release either answers 0x02 and changes
       nothing, or is carried out. The band writers keep running, and each band is
       live again within a few cycles after release
   * - ``rst_adc_n``
     - 100 ns
     - clears the four packers, their write pointers and filled flags, and
       ``adc_*`` is ignored. Every band goes down, its running contexts stop with
       status bit 2 and ``BAND_STATUS`` bits [11:8] are set. Each band is live again
       at its first write pointer after release
   * - ``rst_ring_n``
     - 240 ns
     - clears the ring node and the ring half of the bridge. The ring output is 0, a
       frame that the reset cuts, also one that starts just after release, is
       dropped whole (Downhaul-RSW interface, Register ring), and an access in
       flight is ended without being replayed

Each reset may be asserted and released on its own while the other domains run. The
detail of each case is in the Downhaul-RSW plan, Resets. In scan mode the reset
synchronizers are bypassed, and the tester drives the resets like any other input.

Supplies and power grid
-----------------------

The block has one supply domain. The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are
joined to VDD inside it, and ``VSS!`` to VSS. The chip connects to the top's
TopMetal2 straps, which are its supply pins in the abstract. They run horizontally
across the core, 5.0 um wide, and the straps of each net repeat every 50.4 um, so
VDD and VSS alternate 25.2 um apart. Nothing of the chip may be routed over the block
on any other layer, since the abstract blocks Metal1 to TopMetal2 over the whole
outline.

Inside the block the layers are used as follows (Downhaul-RSW plan, Power grid):

* Metal1 rails on the rows of both levels, joined to TopMetal1 through via stacks.
* Metal5 straps over the ring and coefficient banks, across their Metal4 supply pins.
* TopMetal1 straps over the west and middle columns at the top, and over each slice,
  where they are the slice's supply pins.
* TopMetal2 straps over the whole die, which join the slices' TopMetal1 straps.

The specification's static IR drop of 3% of 1.2 V (36 mV) per rail covers the whole
block. The drops of the two levels add, so each level has 1.5% (18 mV) of it, the
``ir_drop_pct`` limit of both levels' sign-off and the share derived in the
Downhaul-RSW plan, Power grid. The slice's drop is counted from its TopMetal1 pins,
and the top's from its TopMetal2 straps down to the slice pins. Sign-off measured
the drop on the workload run as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Share
     - Measured drop, worst rail
     - Record
   * - ``rsw_slice``
     - 3.0
     - 1.5% (18 mV)
     - 0.55 mV (0.046%)
     - ``runs/rsw_slice_revc``
   * - ``rsw_slice``
     - 2.0
     - 1.5% (18 mV)
     - 0.50 mV (0.042%)
     - ``runs/release_2_0``
   * - ``downhaul_rsw``
     - 3.0
     - 1.5% (18 mV)
     - 0.96 mV (0.080%)
     - ``runs/downhaul_rsw_revc``
   * - ``downhaul_rsw``
     - 2.0
     - 1.5% (18 mV)
     - 0.93 mV (0.078%)
     - ``runs/release_2_0``

The top's figure counts the slices only as their Liberty views state, so it is an
estimate. Any drop in the chip's grid ahead of the TopMetal2 straps is outside the
block's 3% and must be budgeted by the chip.

Release 3.0's figures are those of the record runs, on the layouts that were handed
off, and were not measured again on the hand-off files. Release 2.0's are
sign-off's on revision B's layouts, and revision B1's sign-off read the same drop at
both levels (0.042% and 0.078%, ``runs/release_2_1_table``).

Power on the workload at 7.5 ns is 18.45 mW for each slice, measured in its own
record run, and 89.60 mW for the top, in which each slice counts with its own run's
figure, so the top's is an estimate (``runs/signoff.csv``, figure ``power_mw`` of
``rsw_slice_revc`` and ``downhaul_rsw_revc``). Release 2.1 (revision B1) read
15.87 and 77.90 mW at 8.5106 ns, and revision B 15.86 and 77.85 mW. The slice's
power rises with the clock, 8.5106 / 7.5 = 1.135 times, and with the second output
register. Sign-off reads power at the typical corner, in functional mode. It notes
that the activity comes from the workload on the final netlist without cell delays,
so glitch power is left out.

Scan
----

The block has ten scan chains, ``scan_in[n]`` to ``scan_out[n]``, shifted by
``scan_clk`` with ``scan_mode`` and ``scan_en`` at 1. ``scan_mode`` makes every clock
mux of both levels pass ``scan_clk`` and bypasses the reset synchronizers.
``scan_en`` selects the scan input of every scan flop and enables every clock gate,
and reaches them through a buffer tree at each level.

.. list-table::
   :header-rows: 1

   * - Chains
     - Cells each
     - Contents
     - Record
   * - 0
     - 1,127
     - the top's flops, through the ``clk_adc`` domain, with two lockup latches
     - ``runs/downhaul_rsw_place``
   * - 1
     - 1,127
     - the top's flops, through the ``clk_ring`` domain, with two lockup latches
     - ``runs/downhaul_rsw_place``
   * - 2n+2, 2n+3
     - 2,108, 2,109
     - slice ``u_slice<n>`` (n = 0 to 3), through its ``scan_in`` and ``scan_out`` pins
     - placement log of release 3.0's slice

A lockup latch stands wherever a top chain changes functional clock domain. The
lengths were first recorded on release 1.0's layouts. Revision B stitches the same
chains, and its placement logs give the same lengths and lockup latches. The
project's scan shift check on revision B's layouts passes 960 bits through the ten
chains, with the longest at 2,095 cells (``runs/downhaul_rsw_revb``). Revision C's
slice has 27 more scan flops, all in the output queue, so its chains hold 2,108 and
2,109 cells, and the top's chains are unchanged (the placement logs of the
handed-off layouts, ``build/LEVEL_revc/logs/4_place.log``). On revision C's layouts
the same check passes 960 bits, with the longest chain at 2,109 cells (``make
own-checks-revc``). That chain takes 2,109 shift cycles, 84.4 us per load at
25 MHz. The spare flip-flops join no chain. In the layout the chains are
stitched, and each ``scan_out`` is driven from the last cell of its chain in
functional mode too.

The top's shift-mode sign-off times the paths from the ``scan_in`` ports into the
slices' ``scan_in`` pins and from the slices' ``scan_out`` pins to the ``scan_out``
ports, through the ``scan_clk`` arcs of the slice's views. The top's ``scan_clk``
tree to the four slice pins is balanced against the slices' own ``scan_clk``
insertion in those views. Earlier builds used the insertion of ``clk_core`` in its
place, which left the slices' registers about 0.13 ns early.

A pattern is shifted in with ``scan_en`` high, one capture edge is pulsed with
``scan_en`` low, and the result is shifted out. In capture mode every flop of both
levels runs on ``scan_clk`` behind its own domain's mux and tree, so every functional
path is a single-cycle ``scan_clk`` path, the crossings between ``clk_adc``,
``clk_ring`` and ``clk_core`` included, and none has an exception. The capture
constraints also time the shift edges just before and after the capture edge, and
the change of ``scan_en`` itself. The functional and shift constraints still hold
``scan_en`` by case analysis.

In capture mode ``scan_en`` is a tester input like the others, at both levels. At
the top its change is timed from the top's port to the ``SCE`` pin of every scan
flop and to the test enable (``SCE``) of every clock gate, at the top and inside
each slice through its ``scan_en`` pin. That is 2,254 scan flops, 32 clock gates and
the four slice pins at the top, and 4,217 scan flops (4,190 in release 2.1) and 94
clock gates in each slice, counted in the handed-off netlists with the spare
flip-flops left out, whose enables are tied. The slice's own capture
constraints (``constraints/rsw_slice_revb.capture.sdc``) leave ``scan_en`` free with
the same budget as the top's, so the slice's sign-off times the change from its port
through the port buffer. Its capture view, written from those constraints, carries the
setup and hold of ``scan_en`` at the slice pin against ``scan_clk``, which the top's
capture mode times. The tester gives no dead cycle between shift and capture, and
must meet the following at the block's ports, counted from the ``scan_clk`` edge at
the mean register arrival:

* ``scan_clk`` runs at a period of 40 ns, high for the first 20 ns, with
  ``scan_mode`` at 1 and the three functional clocks low for the whole test.
* ``scan_en`` falls at most 20 ns after the last shift edge, so that the next edge
  captures, and rises at most 20 ns after the capture edge, so that the next edge is
  the first unload edge.
* ``scan_en``, like every other input, changes no earlier than the edge itself, and
  so never before the block's registers have taken it.
* Every output is valid from 20 ns after an edge until the next edge, and is strobed
  in that window.

The route on the chip from the tester's pin to the block's port must fit in these
budgets, and the chip's capture constraints must time it. The Downhaul-RSW plan, Test
modes, derives the budget that this leaves for the ``scan_en`` trees. The hand-off
check gives the following slack on ``scan_en`` in capture mode, with the project's
constraints on the handed-off netlists and parasitics
(``build/checks/handoff/LEVEL/ports.tsv``, the same with the hand-off SDC).

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Slow, setup and hold (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``rsw_slice``
     - 3.0
     - 13.453, 0.434
     - 15.396, 0.251
     - 16.570, 0.147
   * - ``rsw_slice``
     - 2.0
     - 13.251, 0.405
     - 15.291, 0.238
     - 16.526, 0.133
   * - ``downhaul_rsw``
     - 3.0
     - 9.443, 0.620
     - 12.863, 0.350
     - 14.899, 0.191
   * - ``downhaul_rsw``
     - 2.0
     - 8.254, 1.027
     - 12.079, 0.646
     - 14.356, 0.452

The slice's figures are at its own port, with the tester's budget there. The top's
figures include the slices through the ``scan_en`` arcs of their capture views, and
its setup at the slow corner is the worst capture setup of the top. Flat timing of
the whole hierarchy gives the same path class +0.229 ns of hold at the fast corner
and +9.405 ns of setup at the slow one on revision C's layouts, from the
capture-path check of ``make own-checks-revc``
(``build/checks/revc/downhaul_rsw/capture_paths``). Revision B's layout read
+0.474 ns and +8.225 ns (``runs/downhaul_rsw_revb``).

Clock offsets
-------------

Every clock is expected as a plain clock at its port, with no offset from the chip.
The block schedules its own offsets inside, on SRAM clock pins, each counted from the
mean arrival of the registers of its clock in the same level or slice copy.

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - Clock
     - Planned offset (ns)
     - Reason
   * - ``rsw_slice``, each copy
     - ``u_coef.g_bank*.u_bank.u_sram/A_CLK``
     - ``clk_core``
     - -0.30
     - coefficient read into S2
   * - ``downhaul_rsw``
     - ``u_bank_*.u_sram/B_CLK``
     - ``clk_core``
     - one for each bank, -0.570 to -0.798
     - bank read to the capture register, balanced with the bank's address path
   * - ``downhaul_rsw``
     - ``u_bank_*.u_sram/A_CLK``
     - ``clk_adc``
     - -0.50
     - hold on the port A inputs

Chip-level clock balancing must leave these offsets in place. It should treat each
clock port of the block as one sink with the insertion of the top's views, and must
not rebuild, resize or rebalance the block's own trees, for example by reading
``downhaul_rsw.v`` flat into a clock-tree step. A flat timing run must propagate the
clocks through the block's own trees, with no latency set on the block's pins. Each
routed latency must stay within 150 ps of its planned latency. The planned and
routed latencies of the handed-off layouts are in ``skew_schedule.rst`` in the top's
hand-off folder, which holds the tables of the Downhaul-RSW revision C1 skew
schedule.

The top's flow sets each ring bank's ``B_CLK`` offset at global route, from the
bank's own slacks on the read into the capture register and on the address path
into the bank, so that the two paths share the bank's slack (Downhaul-RSW plan,
Revision C, The bank pair). Where the bank's channel cannot take the whole offset,
the flow plans the offset that it can reach, and the row's reason says so. The
offsets stand in ``reports/6_global.bank_offsets.csv`` of the top's build, and the
hand-off joins them to the planned schedule before the clock checks. Release 2.1
had one offset of -0.40 ns for all eight banks. In release 3.0 the banks' offsets
run from -0.570 ns (``u_bank_l1_0``) to -0.798 ns (``u_bank_l2_0``), the one bank
whose channel could not take its balance of -0.891 ns. Every bank's pin is within
63 ps of its plan (``u_bank_l5_0``), and every pin of the schedule within 120 ps
(the coefficient banks' ``A_CLK``, in the slice and in the top's slices). In release
3.1 no band's channel could come as early as its banks' balance (-0.688 to -0.828
ns), so each bank stands at its channel's arrival, -0.383 ns (band e6) to -0.486 ns
(band l5) on the routed top, within 27 ps of its plan. The coefficient banks' ``A_CLK`` stay within 120 ps. Release 2.0's
schedule had every pin within 70 ps.

Every port budget counts from the mean clock arrival at the top's registers of the
port's clock, so the chip must clock the registers at the other end of each link
as if they lay on the block's own tree. The top's timing views give each clock pin
its insertion delay from the port to the registers as a clock-tree path, with the
slices read through their own views, so that the chip's tree builder can balance
the block against its neighbours. At the smallest input slew of the tables they
read as follows in the handed-off merged views of release 3.0, as printed by
``scripts/view_figures.py`` (``downhaul_rsw.lef`` and the three merged views, in the
order slow, typical, fast). The functional views give the functional
clocks the same insertion, and the shift and capture views give ``scan_clk`` the
same.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, min to max (ns)
     - Typical, min to max (ns)
     - Fast, min to max (ns)
   * - ``clk_core``
     - 1.854 to 2.743
     - 1.189 to 1.744
     - 0.800 to 1.162
   * - ``clk_adc``
     - 1.461 to 2.068
     - 0.923 to 1.316
     - 0.624 to 0.891
   * - ``clk_ring``
     - 0.817 to 0.847
     - 0.516 to 0.540
     - 0.342 to 0.361
   * - ``scan_clk``
     - 1.843 to 2.882
     - 1.206 to 1.837
     - 0.856 to 1.257

Release 2.0's views read 1.955 to 2.453, 0.808 to 1.277, 0.889 to 0.924 and 1.933
to 2.695 ns at the slow corner, in the same order.

The register arrivals measured on the flat layout, and the mean that the budgets
count from, are in the Downhaul-RSW skew schedule, Reference arrivals.

Register ring
-------------

The block is one node of the chip's daisy-chained register ring, at node address
0x52. It forwards every byte and frame bit from ``reg_ring_in_*`` to
``reg_ring_out_*`` one ``clk_ring`` cycle later, and changes only bytes 14 to 18 of a
frame addressed to it. The frame, its command and status codes, and the timing of
an access are given in the Downhaul-RSW interface, Register ring.

Register addresses count 32-bit registers. Bits [15:12] select the unit, 0 for the
top's registers and 1 to 4 for slices 0 to 3. The top's ``ID`` register at 0x0000
reads 0x52535703 in release 2.1 and revision C (0x52535702 in releases 1.1 to 2.0,
0x52535701 in release 1.0), which makes a simple first access on a new chip and
tells software whether pool samples can reach -128. No register tells revision C
from release 2.1. The whole map is in the Downhaul-RSW interface, Registers.

Starting a context behind the writer
------------------------------------

A context must be committed at most 992 words behind its band's writer
(Downhaul-RSW plan, Stream capacity and fairness), and the ring wraps every 2048
words, or 200 us. The ``BAND_WPTR`` registers give the writer's position, so the
host can place a new context a chosen distance D behind it:

1. Write the context's ``CTX_CTRL``, ``CTX_POS_FRAC``, ``CTX_INCR`` and
   ``CTX_EPOCH`` shadows. They take effect only at the commit.
2. Find the physical band b that ``BAND_ROUTE`` gives the context's logical band,
   and clear its reset flag by writing 1 to ``BAND_STATUS`` bit 8+b.
3. Read ``BAND_WPTR`` of band b (0x0004 + b). Go on only if ``live`` is 1. If
   ``filled`` is 0, D must also stay below the pointer read, since only words
   written since the band's reset are readable.
4. Write ``CTX_POS_INT`` with ((pointer - D) mod 2048) in bits [12:2], computed on
   all eleven bits, and the sample in bits [1:0], then ``CTX_COMMIT`` with bit 0
   set, with nothing in between.
5. Read ``BAND_STATUS`` and ``CTX_STATUS``. If bit 8+b is set again or the status
   is not 0x1, start again from step 2. A reset of ``clk_adc`` between steps 3 and
   4 restarts the writer from 0. The context may then run on words written after
   that reset, with its status still 0x1, and only the reset flag shows it.

The writer completes a word every 97.75 ns (four samples at 40.92 MSa/s). Between the
read of step 3 and the commit it moves on by the turnaround time t of the host's
ring: from the read's byte 8 at this node, through the answer's return to the host,
to byte 8 of the commit frame back at this node, plus about 0.2 us for the bridge
and the pick boundary. The value read is at most six core cycles old, which adds at
most one word. The distance at commit is then at most D + 1 + t / 97.75 ns, so

* D must be at most 991 - t / 97.75 ns, rounded down.

On a ring of the host and this block alone, a host that sends the two frames of
step 4 back to back as soon as the answer's last byte arrives has t of about 42
``clk_ring`` cycles (1.7 us) plus the bridge, or 20 words, and may use D up to 971.
Every further node on the ring adds one ``clk_ring`` cycle to t. A D of 0 is
allowed: the context then waits for the writer, which is not an error. A host that does not know t can check
the distance afterwards instead: a second read of ``BAND_WPTR`` after step 5 gives a
pointer W2, and (W2 - pointer + D) mod 2048 of at most 992, with ``CTX_STATUS`` at
0x1, shows that the commit was within the rule.

Known limits
------------

* No arc of any view carries a mode condition, so the views are correct only under
  the case analysis given under Clocks. The merged views are pessimistic in a scan
  mode by the other scan mode's arcs, by at most 0.34 ps in their tables and 1.02 ps
  in the top's slack (see Views by run).
* The capture figures assume the tester's 20 ns budgets at the block's ports. The
  chip's route from the tester to those ports is not part of them.
* Revision C reads exactly as release 2.1 to software, so the chip's own records
  must say which grade is fitted.
* The top's power counts each slice at its own run's figure, and its drop counts the
  slices only as their Liberty views state. The views hold no power.
* The kit's extra DRC rules were not run at the top (over 10,000 cells). They pass
  in the slice (``runs/downhaul_rsw_revb``, ``runs/rsw_slice_revb``).
* The spare cells are checked for reach and for being free, not simulated as a
  metal-only fix would use them (``runs/rsw_slice_revb``).
* In revision C's sign-off, as in revision B's, the top meets the control-logic
  mutant bar with 19 of 20 and the slice with 20 of 20 (Downhaul-RSW README, Targets
  and results at 133.33 MHz). The Downhaul-RSW verification lists each survivor and
  why no test reaches it.
