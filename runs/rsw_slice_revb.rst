Revision B of the slice
=======================

Release 2.0 lays the slice out again from the released RTL as revision B
(Downhaul-RSW plan, Revision B). The synthesized netlist is byte for byte release
1.0's, the floorplan copies the released pins, and the new steps are the spare
groups, the shared tie cells, a buffer on every input port and the hold stages of
each mode. All figures are from the run of commit 0839894's flow in the work tree
(``make rsw_slice_revb-views``) and its sign-off
(``build/signoff/rsw_slice_revb``); the records name a later run where one differs.

Placement
---------

From ``logs/4_place.log`` and ``reports/4_place.*``:

* Pins: ``pins: 231 signal pins placed as in build/rsw_slice/2_floorplan.def``.
  Sign-off's frozen check finds ports, pins, pin order and outline equal to release
  1.0's routed slice.
* Ports: ``buffer_ports`` buffered every input but ``scan_en`` and ``scan_mode``,
  which are under case analysis, and ``fetch_word_data[1]``, whose net timed
  placement had already split between two repeaters (as in releases 1.0 to 1.2).
  Those three got their buffers by hand, and the 146 nets from input ports to their
  buffers are kept from later repair.
* Tie cells: ``ties: 410 tie cells before sharing, 102 after (fanout 8, reach 40.0
  um, placed up to 15.0 um from a pin)``. All 410 tied pins are the coefficient
  banks' mask, test and delay pins.
* Spare cells: the lattice of 170 um gave 23 groups, and two more were added at the
  farthest cells still out of reach, since groups in full rows spread up to 46 um.
  The gate after placement read ``spare groups 25, farthest whole group 198.0 um``.

.. image:: rsw_slice_revb_placed.png
   :width: 640

``runs/rsw_slice_revb_placed.png`` (``make rsw_slice_revb-unit-pictures``) rings
the 25 groups over the placed cells by unit.

A first trial placed each group's cells at its anchor and let the legalizer spread
them. Four spare flip-flops then landed at the core's corner, far from their groups,
and the review (Design review, Release 2.0, B2) showed that nothing enforced the
reach. The groups are now placed directly into free sites beside the anchor and
marked FIRM, and the stage fails on any logic cell out of reach.

Clock tree and route
--------------------

The tree, the route and the functional repair are those of release 1.0's flow.
After the tree, slack read +0.39 ns and hold +0.10 ns on estimated wires. The route
stage left no antenna violation (``check_antennas``: 0 nets) and no router
violation.

Hold in each mode
-----------------

One session a mode on the routed design, each extracting before it repairs:

========= ====================== ===================== ================
Stage     Setup before, ns       Hold before, ns       Hold cells added
========= ====================== ===================== ================
shift     +14.09                 +0.13                 0
capture   +13.24                 +0.04                 4
func      +0.77                  +0.14                 57
========= ====================== ===================== ================

The capture stage repaired the change of ``scan_en``, which the mode leaves free,
at the fast corner. The func stage's 57 cells pad paths into the coefficient banks to
the flow's 0.1 ns margin. The reports of each mode, read in sessions of their own on
the finished layout, gave setup +0.77, +14.09 and +13.30 ns and hold +0.14, +0.13 and
+0.12 ns in func, shift and capture.

Sign-off
--------

``signoff run --record signoff/rsw_slice_revb.toml``:

::

  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   28 of 28 items passed
  PASS  slack        63 of 63 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  SIGNOFF PASS rsw_slice_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.625 ns (func, slow), hold +0.135 ns (func, fast), and hold +0.135 ns in
shift and capture at the fast corner. The electrical check passes the port-buffer
rule with ``scan_en`` free in capture mode, which release 1.2's slice could not.
The before-and-after table against release 1.2 is in ``runs/release_2_0``.

Own checks
----------

The floorplan check on the placed slice (``make rsw_slice_revb-check-floorplan``)
reads ``utilization 53.00 % synthesized, 55.44 % placed`` for the logic and the
coefficient banks, the figure that the 53% target judges, and ``utilization with
425 spare cells (6758.6 um2) 56.14 % placed``.

On the final layout (``make own-checks-revb``): 25 spare groups, all free and
whole, 325 spare cells or 1.36% of 23,815 logic cells (1.78% with their 100 tie
cells), worst 198.1 um from ``clkbuf_leaf_93__00153_`` against 200 um; insertion
1.598 ns and skew 0.130 ns of ``clk_core`` with 50 spare instances left out; hold
buffers 522 cells, 0.85% of cell area; the scan shift simulation passes 192 bits
through both chains, and the capture simulation checks all 4,190 scan flip-flops
with none wrong (64 capture an unknown D from the coefficient banks).

Not checked
-----------

The spare flip-flops and gates are checked for reach and for being free, not
simulated as an ECO would use them.
