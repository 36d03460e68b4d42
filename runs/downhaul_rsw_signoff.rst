Sign-off of the routed top
==========================

The full sign-off ran on the routed top of ``runs/downhaul_rsw_route``, with the slice
views and GDS of the slice's own routed build, the kit's extra DRC rules left out
(``[decks] extra_rules = false``, since the die is 2.2 x 3.4 mm with the slices flat)
and ``patience = 4``. Two earlier full runs were stopped once their layout had been
superseded: the slice was rebuilt under the first, and the second failed
``port_buffers`` on ``clk_adc`` (see the route record).

Results
-------

=================== ======== ===========================================================
Check               Result   Note
=================== ======== ===========================================================
lock, design, size  PASS
structure           PASS     four lockup latches listed
crossings           PASS     bridge, pointer synchronizers and reset flags listed
equiv, rtl          PASS     ``rtl`` leaves 48 of 13,206 points to random cycles
placement, macros,  PASS
grid, routing,
antenna
parasitics, corners PASS
slack, electrical,  PASS
clocks, sdc,
constrained,
exceptions
bench               FAIL     8 of 15 runs
power, ir, coverage ERROR    the workload run fails on the netlist, as on the RTL
drc, lvs            PASS     on the final GDS, in a run of their own (see below)
levels              FAIL     the slice's own run says FAIL
mutants, gatesim,   not      the run was stopped after ``bench``
goals, faults,      reached
record
=================== ======== ===========================================================

Slack at sign-off's extraction, worst over all paths:

====== ======================== ======== ======== ========
Mode   Check                    Slow     Typical  Fast
====== ======================== ======== ======== ========
func   setup                    +0.578   +1.402   +1.850
func   hold                     +0.373   +0.216   +0.126
shift  setup                    +10.144  +13.445  +15.292
shift  hold                     +0.373   +0.213   +0.078
====== ======================== ======== ======== ========

The bench fails on the RTL in the same way, so these failures are not the layout's:

.. code-block:: text

   fail run/test=workload: BENCH FAIL, after: ERROR 2170.3 ns: read 1b00 gave 00000006, expected 00000008
   fail run/test=single: BENCH FAIL, after: ERROR 44010.3 ns: read 3b00 gave 00000006, expected 00000008
   fail run/test=contention: BENCH FAIL, after: ERROR 172890.3 ns: slice 0 context 6 status 0, expected 1
   fail run/test=adc_reset: BENCH FAIL, after: ERROR 107730.3 ns: bench placed slice 1 context 0 within 1 words of a range edge
   fail run/test=ready: BENCH FAIL, after: ERROR 77422.9 ns: slice 0 context 1 owes 274 outputs whose samples were written
   error run: the workload test=workload fails on the final netlist: BENCH FAIL (power, ir)

The ``ring_reset`` and ``core_reset`` runs gave no verdict and were ended from outside.

DRC and LVS
-----------

The first GDS of the top failed both decks inside the slices, because the merge had
rebuilt the slice from other cells of the same names:

.. code-block:: text

   fail gds/macros: 1 macros differ from their own GDS files: rsw_slice
   fail rule/M2.a: 1296 of '5.17. M2.a: Min. Metal2 width: 0.2 um.'
   fail rule/M2.b: 1396 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
   fail rule/metal1_pin_Offgrid: 8192 ...

The second one passed the front-end, wells and LVS extraction steps but still showed
8,192 ``metal1_pin_Offgrid`` markers, all inside the slices' 1P macros (for example
at 970.799 um in the slice, in ``RM_IHPSG13_1P_BLDRV``). The macro had been renamed
``RM_IHPSG13_1P_64x64_c2_bm_bist$1`` in the merge, so the deck checked its drawing
instead of taking it as the kit's. The GDS step now keeps the macro's name. ``drc``, ``lvs`` and ``levels`` then ran again
on the new GDS, after the slice's own run had ended (``SIGNOFF FAIL rsw_slice`` on its
bench, with ``drc`` and ``lvs`` passed on the same slice GDS):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 283 s
           note: black boxes, not checked inside: rsw_slice (passed in build/signoff/rsw_slice/report.json)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 293 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rsw_slice: build/signoff/rsw_slice/report.json says FAIL

Not checked
-----------

- ``mutants``, ``gatesim``, ``goals``, ``faults`` and ``record`` did not run on this
  layout. ``levels`` cannot pass while the slice's own run fails.
- The supply drop was measured only by the flow's estimate (0.21% on VDD, 0.18% on
  VSS, against 1.5%), since sign-off's power needs a passing workload.

Recorded sign-off
-----------------

The top of ``runs/downhaul_rsw_scan_clock`` (alternate grant, slices' scan clock
tree) was judged by ``make signoff`` on commit 726fa8e, after the slice's own run
had passed. The run recorded its figures in ``runs/signoff.csv``, and the project's
own checks that followed all passed.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  gatesim      24 of 24 items passed, 394 s
   PASS  mutants      2 of 2 items passed, 721 s
   PASS  power        6 of 6 items passed, 304 s
   PASS  ir           2 of 2 items passed, 384 s
   PASS  drc          3 of 3 items passed, 465 s
   PASS  lvs          11 of 11 items passed, 491 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS downhaul_rsw: 30 passed; not applicable: frozen, rebuilt, faults, record

Slack at sign-off's extraction, worst over all paths, in ns:

====== ======================== ======== ======== ========
Mode   Check                    Slow     Typical  Fast
====== ======================== ======== ======== ========
func   setup                    +0.247   +1.345   +1.811
func   hold                     +0.348   +0.217   +0.115
shift  setup                    +13.053  +15.446  +16.625
shift  hold                     +0.348   +0.217   +0.113
====== ======================== ======== ======== ========

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Workload, least samples per 1000 cycles over the slices
     - 1000
   * - Lines and branches covered
     - 100%, 100%
   * - Mutants caught, all and control logic
     - 26 of 30, 17 of 20
   * - Power on the workload, slow corner
     - 78.56 mW, of which 64.75 mW in the ring banks and slices as macros
   * - Static IR drop at the top
     - 0.97 mV (0.081%)
   * - Cell area, utilization with macros
     - 282,830 um2, 74.0%

The top is timed through the slice's Liberty views. Sign-off notes that the slices'
power is only what those views state, so the top's power and drop are estimates;
the slice's own run measures its power on the same workload. The kit's extra DRC
rules were not run at the top (over 10,000 cells). Flat timing across the
hierarchy, which sign-off does not judge, is the project's own check and passed in
both modes at slow and fast (``runs/downhaul_rsw_scan_clock``).

Sign-off with the outline goals and the two-mode slice views
------------------------------------------------------------

The top was rebuilt on the slice's two-mode views (``runs/downhaul_rsw_scan_views``)
and judged by ``make signoff`` in a work tree at commit 5439c81, after the slice's
own run had passed. The run was stopped after the checks below; all of them passed
but the antenna check (lock, size, design, structure, crossings, placement, equiv,
grid, parasitics, electrical and slack passed):

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 59 s
           fail nets: 1 nets break an antenna rule: u_pointer_route0.band_wptr_value[8]
           on Metal4 at u_slice0/band_wptr_value[8] (ratio 206.45, at most 200.00)

The layout flow's own check read 181 on the same pin. The diode beside that slice
input stood 90 um south of the pin: the route stage put each slice-input diode at
its pin's height, but the pins stand 0.84 um apart, and legalizing spread the diodes
of one slice's edge up to 150 um. 85 of the 588 slice-input diodes lay over 30 um
from their pins. The fix: placement keeps a strip free in each row beside the
slice's input pins, wide enough for that row's diodes side by side, and the route
stage places the diodes there and fixes them. The farthest diode now lies 20.7 um
from its pin, and the route stage fails over 30 um. The slice outputs' buffers moved
from 14 to 26 um west of the slice, clear of the strips. Sign-off's antenna check
then passed (``--only antenna``).

The rebuilt layout (commit 91232c8) was judged by ``make signoff-downhaul_rsw`` and
the project's own checks (``make own-checks``), which all passed. The run recorded
its figures in ``runs/signoff.csv``; the section after the antenna probe below
replaced them.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 137 s
   PASS  slack        48 of 48 items passed, 96 s
   PASS  bench        18 of 18 items passed, 232 s
   PASS  gatesim      24 of 24 items passed, 355 s
   PASS  lvs          11 of 11 items passed, 381 s
   PASS  drc          3 of 3 items passed, 382 s
   PASS  mutants      2 of 2 items passed, 569 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS downhaul_rsw: 30 passed; not applicable: frozen, rebuilt, faults, record

Slack at sign-off's extraction, worst over all paths, in ns, against the recorded
sign-off of commit 726fa8e above:

====== ======================== ================= ================= =================
Mode   Check                    Slow              Typical           Fast
====== ======================== ================= ================= =================
func   setup                    +0.274 (+0.247)   +1.331 (+1.345)   +1.823 (+1.811)
func   hold                     +0.338 (+0.348)   +0.216 (+0.217)   +0.122 (+0.115)
shift  setup                    +9.270 (+13.053)  +12.701 (+15.446) +14.742 (+16.625)
shift  hold                     +0.338 (+0.348)   +0.216 (+0.217)   +0.016 (+0.113)
====== ======================== ================= ================= =================

Shift mode now times the paths through the slices' scan pins and their ``scan_clk``
arcs, which the earlier views left out. Its worst hold, +0.016 ns, is on the paths
from ``u_slice2``'s ``fetch_req_urgency`` and ``fetch_req_tag`` outputs, launched by
``scan_clk`` through the slice's view, into the request queues. The layout flow's
shift-mode hold repair aims at +0.05 ns. A trial with a repair margin of 0.08 ns
made it +0.004 ns and setup at the slow corner +0.197 ns, so it was not kept; the
difference between the flow's estimate and sign-off on these paths was not settled.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Goals: die area, workload samples per 1000 cycles
     - 7.6465e+06 um2 (at most 7.65e+06), 1000 (at least 1000)
   * - Cells over all levels (``all_levels_cells``)
     - 83,806
   * - Synthesized and placed cells at the top
     - 10,380 and 17,741
   * - Mutants caught, all and control logic
     - 28 of 30, 18 of 20 (survivors 4, 11, 90 and 99)
   * - Power on the workload, slow corner
     - 78.05 mW, of which 64.75 mW in the ring banks and slices as macros
   * - Static IR drop at the top
     - 0.93 mV (0.078%)
   * - Cell area, utilization with macros
     - 284,244 um2, 74.1%

The project's own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, worst setup / hold (ns)
     - func slow +0.378 / +0.318, func fast +1.750 / +0.127, shift slow +9.844 /
       +0.318, shift fast +15.084 / +0.039
   * - ``clk_core`` through the hierarchy
     - insertion 3.043 ns (limit 5.1), skew 0.283 ns (limit 0.8)
   * - ``clk_adc``, ``clk_ring``
     - insertion 1.469 and 0.876 ns, skew 0.174 and 0.020 ns
   * - Hold buffers at the top
     - 1,330 cells, 16,417 um2, 5.78% of cell area (limit 10%)
   * - Skew schedule, worst difference from plan
     - +0.055 ns on the ring banks' ``A_CLK`` (limit 0.150)
   * - Scan shift
     - 10 chains, longest 2,095 cells, 960 bits compared, 0 wrong

A stricter antenna probe
------------------------

Sign-off's antenna check reads the slice as its abstract. As a probe of the real
geometry, the kit's KLayout antenna deck was run on the top's merged GDS of commit
91232c8 (``build/downhaul_rsw/7_finish.gds``, slices included) in a stricter
form: a run-time copy of the deck, edited so that a net's gates count as protected
only by a diode of over 0.16 um2, and not by a driver that the stock deck credits
even where only a higher metal joins it. It reported no violation in any category,
in 13 minutes (``klayout -b``, one thread). The same probe on the layout before the
diode strips also reported none, and so did the probe on the top's GDS of commit
3cfac48 (12 minutes). The probe is not part of ``make signoff``, and the edited deck is not
kept in the project.

Repeaters on the scan clock feeds
---------------------------------

The thin shift-mode hold of the layout of 91232c8 (+0.016 ns at the fast corner)
was read against the flow's own timing of the same layout with its own extraction:
the flow gave the same path +0.265 ns. Most of the difference lay in one net. The
``scan_clk`` port buffer drove the scan inputs of the three clock muxes, up to
3.3 mm away, over one unbuffered wire (0.61 pF), whose delay was 0.64 ns in the
flow's estimate and 0.93 ns at sign-off's fast corner. The top's registers were
therefore clocked about 0.3 ns later at sign-off than the repair saw, while the
slices' ``scan_clk`` pins already came through repeaters. The clock stage now gives
each of those loads its own chain of ``sg13g2_buf_16`` repeaters every 400 um from
the port buffer (17 in all). The layout of commit 3cfac48 was judged by ``make
signoff-downhaul_rsw`` and ``make own-checks``, which all passed, and the run
recorded its figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 237 s
   PASS  antenna      1 of 1 items passed, 145 s
   PASS  drc          3 of 3 items passed, 418 s
   PASS  lvs          11 of 11 items passed, 434 s
   PASS  mutants      2 of 2 items passed, 615 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS downhaul_rsw: 30 passed; not applicable: frozen, rebuilt, faults, record

Slack at sign-off's extraction, worst over all paths, in ns, with the layout of
91232c8 in brackets:

====== ======================== ================= ================= =================
Mode   Check                    Slow              Typical           Fast
====== ======================== ================= ================= =================
func   setup                    +0.497 (+0.274)   +1.334 (+1.331)   +1.824 (+1.823)
func   hold                     +0.319 (+0.338)   +0.216 (+0.216)   +0.113 (+0.122)
shift  setup                    +10.769 (+9.270)  +13.797 (+12.701) +15.579 (+14.742)
shift  hold                     +0.319 (+0.338)   +0.216 (+0.216)   +0.130 (+0.016)
====== ======================== ================= ================= =================

.. list-table::
   :header-rows: 1

   * - Figure
     - 91232c8
     - 3cfac48
   * - Flat timing, shift fast, worst setup / hold (ns)
     - +15.084 / +0.039
     - +15.550 / +0.128
   * - Flat timing, func slow, worst setup / hold (ns)
     - +0.378 / +0.318
     - +0.482 / +0.313
   * - Hold buffers at the top
     - 1,330 cells, 5.78% of cell area
     - 1,025 cells, 4.29%
   * - Cell area, placed cells at the top
     - 284,244 um2, 17,741
     - 278,576 um2, 17,196
   * - ``clk_core`` through the hierarchy, insertion and skew
     - 3.043 ns, 0.283 ns
     - 3.043 ns, 0.288 ns
   * - Skew schedule, worst difference from plan
     - +0.055 ns
     - +0.065 ns (ring banks' ``B_CLK``, limit 0.150)
   * - Power on the workload, static IR drop
     - 78.05 mW, 0.93 mV
     - 78.06 mW, 0.93 mV (0.077%)
   * - Mutants, all and control logic
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (survivors 4, 11, 90 and 99)

The slices' ``scan_clk`` registers now lie +0.036 to +0.058 ns from the top's
before and after the route stage's balancing, which added no buffer. Scan shift
passed on all ten chains (960 bits compared, 0 wrong), and no control output was
unknown.
