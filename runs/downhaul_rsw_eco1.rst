Release 1.1 ECO: band write-pointer registers
=============================================

Release 1.1 adds the ``BAND_WPTR`` registers to the routed top of release 1.0 as a
scripted ECO (Downhaul-RSW physical flow, Functional ECO). The read logic is 58
gates, synthesized on its own from ``eco/rsw_eco1_read.sv`` and stitched ahead of the
D inputs of ``cfg_rdata`` bits [10:0], [16] and [17]. It reads the bridge's address,
valid and write registers and the four pointer synchronizers' pointer, ``live`` and
``filled`` registers, 66 register outputs in all, each through a tap buffer beside
the nearest driver of its value.

What the ECO changed
--------------------

From ``reports/8_eco.changes.txt`` of the ECO stage and the frozen check of
sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells added
     - 126: 58 read-logic gates, 66 taps, 2 buffers of the repair on the new nets
     - at most 140
   * - cells removed, moved, resized
     - 0, 0, 0
     - 0
   * - nets laid again
     - 338: the 126 new nets, 79 start nets that gained or lost a pin (66 tapped
       register outputs, 13 released D nets), and 133 neighbours that the detailed
       router moved while it cleared its violations
     - at most 410
   * - fill cells taken out and placed again around the new cells
     - 483
     - not judged (fill)
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - frozen check

The new cells are magenta in ``runs/downhaul_rsw_eco1_units.png`` (``make
downhaul_rsw_eco1-unit-picture``). At the size of ``runs/downhaul_rsw_final.png``
the ECO's layout draws the same pixels as release 1.0's.

Timing before and after
-----------------------

Sign-off slack in ns on release 1.0's routed top (``build/signoff/downhaul_rsw``) and
on the ECO (``build/signoff/downhaul_rsw_eco1``), both from ``make signoff-*`` in the
work tree ahead of release 1.1's commit:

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
     - +0.497
     - +0.498
     - +0.319
     - +0.319
   * - func
     - typical
     - +1.334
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
     - +10.769
     - +10.755
     - +0.319
     - +0.319
   * - shift
     - typical
     - +13.797
     - +13.787
     - +0.216
     - +0.216
   * - shift
     - fast
     - +15.579
     - +15.572
     - +0.130
     - +0.130

The worst paths are release 1.0's, and the new read paths stay off them. On the
ECO stage's own extraction the worst path through the new cells has +1.193 ns of
setup at the slow corner (``u_bridge.cfg_address[4]`` to ``cfg_rdata[16]``) and
+0.333 ns of hold at the fast corner (``band_was_reset[1]`` to ``cfg_rdata[9]``,
through the released read path and the new merge gate).

What failed on the way
----------------------

* The first stage script stopped at once. The database writes bus bits with escaped
  brackets (``u_top_regs.cfg_rdata\[0\]``), which the register lookup did not
  expect. A second stop came from holding every start net before connecting to it
  (ODB-0373), and a third from Tcl's regular expressions, where the first quantifier
  makes the whole pattern greedy, so one gate's pins ran into the next gate.
* The first complete ECO passed ``frozen`` and ``equiv`` but read +0.243 ns of setup
  at the slow corner, against +0.497 ns in release 1.0:

  ::

    eco1_read102/Y (sg13g2_a221oi_1)   1.203 slew  1.189 delay   9.408
    eco1_read103/Y (sg13g2_nand2_2)    0.665 slew  0.896 delay  10.304
    u_top_regs.cfg_rdata[17]$_DFFE_PP0P_/D                      10.343
    slack (MET)                                                  0.243

  The merge gates of bit 17 sat halfway to the taps, 700 um from their flop, and the
  setup repair had sized 61 new gates down for area. The placement now weighs the
  pins of the D nets ten times, and the repair works to a margin of 1.2 ns: the
  slack came back to +0.429 ns with the placement alone and to +0.498 ns with both.
* Antenna repair on the global routes put jumpers on 90 nets, and the router then
  laid 426 nets again. The stage now checks antennas on the routed wires (none) and
  fails on any, and 338 nets are laid again.
* The first whole sign-off of the ECO failed ``levels``, ``drc`` and ``lvs`` because
  the slice's GDS had been written again (a new date in its header) after the
  slice's last run, so no run of the slice had judged that file, and DRC then looked
  into its SRAMs. ``make signoff`` judges the slice first.

Sign-off
--------

``make signoff-downhaul_rsw_eco1`` (``--record``) in the work tree:

::

    PASS  frozen       6 of 6 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 239 s
    PASS  bench        18 of 18 items passed, 251 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 700 s
    figures: ... setup_slack_ns=0.49791 hold_slack_ns=0.11255 ...
    SIGNOFF PASS downhaul_rsw_eco1: 31 passed; not applicable: rebuilt, faults, record

``frozen`` judged ports, pins, pin order, outline, placement and clock tree against
release 1.0's routed DEF. ``equiv`` proved the ECO's netlist equal to the patched RTL
as synthesized. The goals gave cells added 126, removed 0, moved 0, nets rerouted
338, the workload's 1000 samples per 1000 cycles on every slice and the die area.
Mutants gave 28 of 30 and 19 of 20, coverage 100% of lines and branches. The
project's own checks then passed on the ECO's layout: insertion 3.044 ns and skew
0.287 ns of ``clk_core`` through the hierarchy, hold buffers 4.27% of cell area,
flat timing func +0.482 / +0.127 ns and shift +10.921 / +0.128 ns (setup / hold),
960 scan bits through ten chains with none wrong, and no unknown control output
after reset on the patched RTL, its synthesis and the ECO's netlist.
