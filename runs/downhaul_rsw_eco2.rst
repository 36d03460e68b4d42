Release 1.2 ECO: capture-mode hold
==================================

Release 1.2 closes capture-mode timing on the routed top of release 1.1 as a
scripted ECO (Downhaul-RSW physical flow, Capture-mode ECO). The diagnosis
(``runs/downhaul_rsw_capture``) found one miss, the change of ``scan_en`` into
``u_slice3`` at the fast corner, caused by a short data path. The stage
``flow/downhaul_rsw/eco2.tcl`` puts one ``sg13g2_dlygate4sd3_1`` in front of that
slice's ``scan_en`` pin and moves the pin's antenna diode onto the new net.

What the ECO changed
--------------------

From ``reports/9_eco.changes.txt`` of the ECO stage and the frozen check of
sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells added
     - 1, ``eco2_scan_en_u_slice3*`` (``sg13g2_dlygate4sd3_1``)
     - at most 1
   * - cells removed, moved, resized
     - 0, 0, 0
     - 0
   * - nets laid again
     - 3: the split feed, the new net and one neighbour
     - at most 4
   * - fill cells taken out and placed again around the new cell
     - 3
     - not judged (fill)
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - frozen check

The new cell is green in ``runs/downhaul_rsw_eco2_units.png`` (``make
downhaul_rsw_eco2-unit-picture``), ringed beside ``u_slice3``, with release 1.1's
cells in magenta. Its legend counts 126 and 1, as sign-off's frozen checks do.

.. image:: downhaul_rsw_eco2_units.png
   :width: 480

Timing before and after
-----------------------

Sign-off slack in ns. Before is release 1.1's routed top judged with the capture
mode added (``signoff run --only timing`` on a copy of its configuration with the
slices' views of all three modes), after is the ECO's whole sign-off
(``build/signoff/downhaul_rsw_eco2``), both in the work tree ahead of release 1.2's
commit.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - slow
     - +0.498
     - +0.498
     - +0.319
     - +0.319
   * - func
     - typical
     - +1.335
     - +1.335
     - +0.216
     - +0.216
   * - func
     - fast
     - +1.824
     - +1.824
     - +0.113
     - +0.113
   * - shift
     - slow
     - +10.755
     - +10.755
     - +0.319
     - +0.319
   * - shift
     - typical
     - +13.787
     - +13.787
     - +0.216
     - +0.216
   * - shift
     - fast
     - +15.572
     - +15.572
     - +0.130
     - +0.130
   * - capture
     - slow
     - +9.481
     - +9.481
     - +0.175
     - +0.319
   * - capture
     - typical
     - +12.993
     - +12.993
     - +0.054
     - +0.216
   * - capture
     - fast
     - +15.058
     - +15.058
     - **-0.016**
     - +0.130

Functional and shift timing did not move, because ``scan_en`` is held in both modes.
In capture mode the worst hold is now release 1.1's shift-mode path (a band's filled
flag into its lockup latch), and ``u_slice3``'s ``scan_en`` pin holds by 0.359 ns
on the stage's own extraction (+0.013 ns before). The setup of ``scan_en`` is the
same, +9.869 ns at the slow corner in flat timing, since the worst path goes to
``u_slice1``.

Own checks on the ECO's layout (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, worst setup and hold, slow and fast
     - func +0.482 / +0.127 ns, shift +10.921 / +0.128 ns, capture +9.869 /
       +0.128 ns
   * - capture paths, ``scan_en`` class at the fast corner
     - +0.323 ns of hold (+0.019 ns on release 1.1), 19,422 endpoints
   * - insertion and skew, ``clk_core`` through the hierarchy
     - 3.044 ns and 0.287 ns, as in release 1.1
   * - skew schedule, planned against routed
     - worst 65 ps, as in release 1.1
   * - hold buffers at the top
     - 4.28% of cell area (1,026 cells, the delay cell counted)
   * - scan shift, ten chains
     - 960 bits compared, 0 wrong
   * - scan capture, every flop
     - 19,014 flops checked, 8,489 clocked and 10,525 held by their clock gates,
       0 wrong; 39 captured an unknown D from the ring banks' read data
   * - unknown control outputs after reset
     - pass on RTL, synthesized and final netlists

What failed on the way
----------------------

* The first run of the stage left the antenna diode that the route stage had put
  beside ``u_slice3``'s ``scan_en`` pin on the old net, so the new net into the slice
  had none. The stage now moves the diode with the pin and fails unless exactly one
  moves.
* The stage wrote a shift report that was a copy of its functional one (STA-3373:
  the second mode loaded in a session has no scene and is not timed). It now reports
  capture and functional slack, and shift slack is read from sign-off. ECO 1's
  stage has the same fault in its reports, not in its database.
* The first slice sign-off of release 1.2 left ``scan_en`` free in the slice's
  capture mode and failed the port-buffer rule on it, because the released slice
  drives two ``SCE`` pins straight from the port. With the slice open, the top's
  ``levels`` check left every top open too. The slice's capture mode now holds
  ``scan_en`` at 0, and its change is timed at the top through the slice's capture
  view (Downhaul-RSW plan, Test modes).
