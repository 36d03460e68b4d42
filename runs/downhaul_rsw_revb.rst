Revision B of the top
=====================

Release 2.0 lays the top out again from release 1.1's patched RTL as revision B
(Downhaul-RSW plan, Revision B), on the revision B slice's views. The floorplan is
release 1.0's with the pins copied from release 1.2's routed top and longer rows in
the strip east of the slices. The new steps are the spare groups, the shared tie
cells, antenna repair from the slice abstract's figures, and the hold stages of each
mode. Figures are from the run of commit 0839894's flow in the work tree (``make
downhaul_rsw_revb-views``) and its sign-off (``build/signoff/downhaul_rsw_revb``).

Trials that changed the flow
----------------------------

* Pins. A first placement ran ``place_pins`` on the new netlist as release 1.0 did,
  and 52 of 171 signal pins moved against release 1.2 (``scan_en`` and
  ``scan_in[0]`` swapped places, ``scan_mode`` moved 41 um). The floorplan now copies
  every signal pin from ``build/downhaul_rsw_eco2/9_eco.def``: ``pins: 171 signal
  pins placed as in build/downhaul_rsw_eco2/9_eco.def``.
* East strip. The strip east of the slices was 13.9 um of row after the slices'
  halo, and a spare flip-flop is 16.8 um, so the legalizer carried the flip-flops of
  four groups 350 to 480 um along it, and the pool links' port buffers there had no
  whole group within 250 um. Outside each slice's pool pin window the strip's rows
  now start 4.8 um from the slice: ``east strip: 820 rows start 4.8 um from the
  slices``.
* ``scan_clk``. Without release 1.0's diode strips the timed placement split the
  ``scan_clk`` port net among repeaters, and the clock stage, which builds the
  slices' ``scan_clk`` tree from one net, stopped. The net is now kept whole until
  that stage.

Placement
---------

* Tie cells: ``ties: 2054 tie cells before sharing, 357 after (fanout 8, reach 40.0
  um, placed up to 17.0 um from a pin)``. 2,048 of the 2,055 tied pins are the ring
  and coefficient banks' pins; the others are the lockup latches' releases and
  constant register inputs. The count of each kind against the reach, from
  ``reports/4_place.tie_reach.txt``:

  ============================= ===== ===== ===== ===== ===== ===== =====
  Reach, um                     10    20    30    40    60    80    120
  ============================= ===== ===== ===== ===== ===== ===== =====
  ``sg13g2_tielo`` (1,521 pins) 433   225   192   192   192   192   192
  ``sg13g2_tiehi`` (533 pins)   293   197   149   116   84    76    72
  ============================= ===== ===== ===== ===== ===== ===== =====

  The table was taken at the first trial's placement, whose clusters measured the
  reach from the pins themselves. The flow now clusters within 28 um of a tie's
  first pin and places the tie in the free site nearest to it, so that every pin
  lies within 40 um of its tie after legalizing.
* Spare cells: 41 groups on the lattice of 220 um and 6 more where a lattice point
  fell on a macro or a slice, 47 in all, with no group needed for reach after
  placement (``spare groups 47, farthest whole group 234.0 um``).

.. image:: downhaul_rsw_revb_placed.png
   :width: 640

``runs/downhaul_rsw_revb_placed.png`` (``make downhaul_rsw_revb-unit-pictures``)
rings the groups over the placed cells by unit.

Route and antennas
------------------

Release 1.0 to 1.2 put a diode beside every slice input and every gate that a slice
output drives (952 diodes in release 1.2), because the router was taken to see no
gate behind a slice pin. The slice abstract carries each pin's gate, diffusion and
metal areas, so revision B repairs from those figures instead. The repair after
the global route found 171 nets over the kit's ratios less the 20% margin, and the
router's own passes then 311, 63 and 1, which took 396 metal jumpers and one
diode. After the detailed route and each hold stage ``check_antennas`` found no
violation. Sign-off's antenna check reads the slices as their abstracts, so the
probe of release 1.0 (``runs/downhaul_rsw_signoff``, A stricter antenna probe) was
run again on revision B's merged GDS (``build/downhaul_rsw_revb/7_finish.gds``,
slices included): the kit's KLayout antenna deck, edited so that only a diode of
over 0.16 um2 protects a gate. It reported no violation in any category, in about
8 minutes on one thread. The probe is not part of ``make signoff``. ``fetch_word_tag[0]`` of each slice has
no gate area, being unread, and counts as no gate.

Hold in each mode
-----------------

========= ====================== ===================== ================
Stage     Setup before, ns       Hold before, ns       Hold cells added
========= ====================== ===================== ================
shift     +11.99                 +0.08                 19
capture   +8.41                  +0.08                 113
func      +0.46                  +0.13                 11
========= ====================== ===================== ================

The capture stage's cells pad the crossings between the former domains, which run
on ``scan_clk`` behind trees of different depth in capture mode, and the change of
``scan_en`` into the slices. The reports of each mode, read in sessions of their
own, gave setup +0.46, +11.99 and +8.41 ns and hold +0.13, +0.11 and +0.11 ns in
func, shift and capture.

Sign-off
--------

``signoff run --record signoff/downhaul_rsw_revb.toml``, after the slice's run had
passed:

::

  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   28 of 28 items passed
  PASS  slack        72 of 72 items passed
  PASS  antenna      1 of 1 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS downhaul_rsw_revb: 31 passed; not applicable: rebuilt, faults, record

Setup +0.388 ns (func, slow), hold +0.129 ns (func and shift, fast), capture hold
+0.129 ns at the fast corner with no ECO. The flow's own reports had setup at
+0.46 ns; sign-off's slower extraction at the slow corner reads 0.07 ns less. The
frozen check finds ports, pins, pin order and outline equal to release 1.2's routed
top. The before-and-after table against release 1.2 is in ``runs/release_2_0``.

Own checks
----------

On the final layout (``make own-checks-revb``):

* Spares: 47 groups, all free and whole, 611 spare cells or 4.16% of 14,698 logic
  cells (5.44% with their 188 tie cells), worst 234.9 um from ``rebuffer3839``
  against 250 um.
* Clocks: ``clk_core`` insertion 2.644 ns and skew 0.236 ns through the hierarchy,
  ``clk_adc`` 1.446 and 0.091 ns, ``clk_ring`` 1.022 and 0.037 ns, 294 spare
  instances left out. Scheduled pins: ``B_CLK`` -0.436 to -0.356 ns for -0.40,
  ``A_CLK`` -0.445 to -0.430 ns for -0.50, the slices' coefficient banks -0.340 to
  -0.331 ns for -0.30, all within 70 ps of plan.
* Hold buffers: 939 cells, 3.40% of cell area.
* Flat timing, worst slack in ns:

  ======= ====== ======= =====
  Mode    Corner Setup   Hold
  ======= ====== ======= =====
  func    slow   +0.497  +0.327
  func    fast   +1.801  +0.133
  shift   slow   +11.807 +0.327
  shift   fast   +15.898 +0.133
  capture slow   +8.225  +0.327
  capture fast   +14.322 +0.133
  ======= ====== ======= =====

* The capture-path classes pass at every corner, as do the scan shift simulation
  (960 bits through 10 chains, 0 wrong) and the capture simulation (19,014 flops, 0
  wrong, 7 capturing an unknown D from the banks).
