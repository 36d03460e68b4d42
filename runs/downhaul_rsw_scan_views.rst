Slice views with both modes, and the slices' scan clock balanced on them
=======================================================================

The slice's timing views were written from the functional constraints alone, so
they carried ``clk_core`` arcs and no ``scan_clk`` arcs. The top's shift-mode
timing therefore timed no path into a slice's ``scan_in`` pins or out of its
``scan_out`` pins, and the top's ``scan_clk`` tree to the slices was balanced
against the slices' ``clk_core`` insertion, which is about 0.13 ns longer than
their ``scan_clk`` insertion. An integrator timing chip-level shift with the
handed-off Liberty would have found no scan arcs. Flat shift hold at the fast
corner was +0.031 ns, the thinnest margin in the design.

Fix
---

Each corner's view is now written twice, in a session of its own each, from the
functional and from the shift constraints, and ``flow/lib/merge_views.py``
merges the two (Downhaul-RSW physical flow, Views). At the slow corner the merged
view gives these insertion delays at a pin slew of 0.1 ns:

======== ================ ================
Clock    Early (ns)       Late (ns)
======== ================ ================
clk_core 1.24             1.57
scan_clk 1.12             1.44
======== ================ ================

The top reads the ``scan_clk`` insertion for its slice ``scan_clk`` tree. The
slice's netlist and layout did not change. The top was built again from
synthesis, since its floorplan and placement read the slice's views.

The first build stopped at the floorplan on the flow's own constraint check. With
``scan_clk`` held low in the functional constraints, the timer warned of the tied
clock pins of the slice model, listed them as unclocked, and listed 576 slice
input pins as open endpoints, although ``clk_core`` times each of them. Sign-off's
constraint check passed the same layout. The flow's check now accepts exactly
those lines: the held pins by name, and an open endpoint at a slice pin only where
a timed path reaches it. With the input delay of ``pool*_ready`` removed from a
copy of the constraints, the check still stopped on ``u_slice0/pool_ready``.

Results
-------

The slices' ``scan_clk`` registers against the mean of the top's, after the
routing stage's tuning (``6_route.log``):

========= ===================== ==============
Slice     Before (by clk_core)  After
========= ===================== ==============
u_slice0  -0.017 ns             +0.013 ns
u_slice1  -0.030 ns             +0.001 ns
u_slice2  -0.005 ns             +0.028 ns
u_slice3  -0.006 ns             +0.026 ns
========= ===================== ==============

The "before" figures were computed with the ``clk_core`` insertion, so the slices
really sat about 0.13 ns earlier than shown.

Sign-off's timing on the rebuilt top (``signoff run --only timing``, output
``top_timing2``), worst slack in ns, against the recorded sign-off of commit 726fa8e:

====== ======= ================ ================ ================
Mode   Check   Corner           Before           After
====== ======= ================ ================ ================
func   setup   slow             +0.247           +0.485
func   hold    fast             +0.115           +0.081
shift  setup   slow             +13.053          +11.125
shift  setup   fast             +16.625          +15.563
shift  hold    slow             +0.348           +0.349
shift  hold    fast             +0.113           +0.081
====== ======= ================ ================ ================

The worst hold of both modes is a scan chain hop inside the crossbar
(``u_crossbar.g_capture[2].tag_held[5]``), which the functional mode times too.
The worst shift setup is now ``u_slice0/rst_core_n``, which the slice's shift
view times against ``scan_clk``.

Sign-off now times 16 paths at the slices' scan pins in shift mode that it did
not time before: eight into the ``scan_in`` pins, from the tester ports
``scan_in[2]`` to ``scan_in[9]``, and eight from the ``scan_out`` pins to the
ports ``scan_out[2]`` to ``scan_out[9]``. Hierarchical and flat slack in ns
(flat from ``make check-flat-timing-downhaul_rsw``, ``*.slice_scan.tsv``):

=========================== ========= ============== ==============
Paths                       Corner    Hierarchical   Flat
=========================== ========= ============== ==============
into scan_in, setup         slow      +15.366        +15.951
into scan_in, hold          slow      +0.691         +0.460
into scan_in, setup         fast      +17.377        +17.587
into scan_in, hold          fast      +0.272         +0.145
out of scan_out, setup      slow      +14.713        +14.705
out of scan_out, hold       slow      +0.914         +0.996
out of scan_out, setup      fast      +17.430        +17.131
out of scan_out, hold       fast      +0.294         +0.367
worst of all paths, setup   slow      +11.125        +11.546
worst of all paths, hold    slow      +0.349         +0.351
worst of all paths, setup   fast      +15.563        +15.769
worst of all paths, hold    fast      +0.081         +0.091
=========================== ========= ============== ==============

Before the change, flat shift timing gave +11.635 / +0.339 ns at the slow corner
and +15.794 / +0.031 ns at the fast corner (setup / hold), and sign-off timed none
of the scan pin rows.

Most of the difference on the ``scan_in`` hold rows is the reference of the tester's
input delay, which the constraints place at the register nearest the mean
``scan_clk`` arrival. At the top that register is ``u_bridge.cfg_address[8]``
(1.380 ns at the fast corner), and flat, where the slices' 16,760 registers join
the mean, it is a register of ``u_slice2`` (1.181 ns). The flat input is launched
0.199 ns earlier, so its hold slack is smaller. Taken from the same reference, the
flat hold at the fast corner would be about +0.344 ns against the view's +0.272 ns,
so the view is the pessimistic side there.

Other figures of the rebuilt top:

- ``clk_core`` insertion through the hierarchy 2.665 ns and skew 0.235 ns, against
  3.403 and 0.305 ns before (limits 5.1 and 0.8, ``make check-clock-downhaul_rsw``).
  In the earlier build the bank read-clock branches came out late after the tree,
  and the clock stage delayed the ``clk_core`` register tree at its root seven
  times. This time the branches met their plan without it, and each slice needed
  one delay buffer in front of its pin in place of eight.
- Hold buffers 846 cells, 3.57% of the cell area (4.79% before).
- Detailed routing with no violation and no antenna violation.

Not checked in this record: the rest of sign-off (function, layout, decks), which
the whole sign-off runs.
