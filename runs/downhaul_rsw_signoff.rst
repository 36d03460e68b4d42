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
