Release 2.0 against release 1.2
===============================

Revision B of both levels (``runs/rsw_slice_revb``, ``runs/downhaul_rsw_revb``)
against release 1.2 (the slice's layout of release 1.0 judged in three modes, and
ECO 2 on release 1.1's top). Cells are counted by kind from each final DEF: spare
cells by name (``spare_*``, their tie cells included), tie cells of the logic by
cell, clock cells as the drivers of clock nets, repair cells by the flow's names
(hold, repeater, port and timing buffers), and logic as the rest, fill left out.
The other figures are sign-off's, from the runs recorded in ``runs/signoff.csv``:
``rsw_slice`` and ``downhaul_rsw_eco2`` of release 1.2, and ``rsw_slice_revb`` and
``downhaul_rsw_revb`` of release 2.0 in the work tree. Clock insertion and skew are
sign-off's figures for ``clk_core`` (the top's skew is across the top's own
registers and the slices' pins); the own checks' insertion and skew through the
hierarchy are in the level records.

.. include:: release_2_0_table.rst

What changed
------------

* Tie cells fell from 410 to 102 in the slice and from 2,054 to 357 at the top,
  under the target of 410, with every pin within 40 um of its tie.
* The top's 952 diodes at the slice edge gave way to one diode and the router's
  metal jumpers, since the slice abstract carries its pins' antenna figures.
* Spare groups add 425 cells (6,759 um2) to the slice and 799 (12,706 um2) to the
  top. Cell area still fell at the top, by 8,433 um2, with the diodes and ties gone.
  Utilization of the slice, counted by sign-off over the core, moved from 57.7% to
  57.9%; its logic and SRAMs alone stay at the 53.00% of the outline at synthesis.
* Hold in capture mode closed in the flow at both levels (+0.135 and +0.129 ns at
  the fast corner), where release 1.2 needed ECO 2 at the top.
* The slice's setup slack rose to +0.625 ns. The top's fell from +0.498 to
  +0.388 ns, still met. Its worst path in both releases is a pool's ready input
  into its slice (``pool0_ready`` to ``u_slice0/pool_ready`` now, ``pool2_ready``
  before), whose budget is the specification's. Capture setup at slow fell from
  +9.48 to +7.87 ns, on ``scan_en`` into ``u_slice2``, since the slice's own
  ``scan_en`` capture arcs now include its port buffer and tree.
* The top's ``clk_core`` skew in sign-off's count fell from 1.051 to 0.392 ns, since
  the slices' registers now sit within 0.24 ns of the top's through the hierarchy
  (own check 0.236 ns, against 0.287 ns in release 1.2).

Not compared
------------

The hold-buffer shares (slice 0.85%, top 3.40% in revision B, against 1.16% and
4.28%) come from the own checks, not from sign-off. Power is sign-off's figure on
the workload at the typical corner (1.20 V, 25 C), with the slices counted by their
own runs. Earlier records called that corner the slow one.
