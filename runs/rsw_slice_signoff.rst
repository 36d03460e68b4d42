Slice sign-off
==============

The routed slice of the clock record was judged by the full sign-off
(``signoff run -j 8 signoff/rsw_slice.toml``, the kit's main and extra DRC rules
included). Two faults of the layout came out of the first run. Both were mended in
the placement stage, the slice was rebuilt from synthesis to GDS, and the sign-off
was run again on the new layout.

First run
---------

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
     fail port_buffers: 17 ports meet logic with no buffer or pad between: cfg_rdata[0],
       fetch_req_tag[1], fetch_req_tag[2], fetch_req_tag[4], fetch_word_tag[1] and 12 more
   FAIL  slack        40 of 42 items passed
     fail removal/shift/fast_1p32V_m40C: -0.024515 ns (at least 0), rst_core_n to
       u_reset_sync.stage2$_DFF_PN0_/RESET_B; 2 of 1983 endpoints miss

- Port buffers. Repair had buffered most ports on its own, but 17 still met logic
  directly. The placement stage now runs ``buffer_ports`` on inputs and outputs
  before repair (143 input and 82 output buffers).
- Reset removal in shift mode. There the tester drives ``rst_core_n`` on
  ``scan_clk`` straight into the reset pins of the reset synchronizer. The flow
  reads only the functional constraints, in which the port has a maximum delay and
  no hold check, so no repair saw the check. A delay cell
  (``sg13g2_dlygate4sd1_1``) now stands in front of the two synchronizer pins.
  Removal at the fast corner in shift mode went from -0.025 ns to +0.162 ns.

That run was stopped once the layout checks had reported. DRC (main and extra
rules), LVS, routing, antennas, the grid, clocks and equivalence had passed on it.

Second run
----------

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   FAIL  bench        6 of 13 items passed
     fail run/test=workload: BENCH FAIL, after: ERROR 2170.3 ns: read 1b00 gave 00000006,
       expected 00000008 (mask ffffffff)
   FAIL  gatesim      0 of 18 items passed
     fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: rsw_crossbar.sv:101:
       Assertion failed in downhaul_rsw_tb.dut.u_crossbar.g_output[2].one_word_per_slice
   ERROR power        0 of 1 items passed
     error run: the workload test=workload fails on the final netlist
   SIGNOFF FAIL rsw_slice (not signed off): 22 passed; failed: bench, coverage, mutants,
     gatesim, power, ir, goals, record; not applicable: frozen, rebuilt, levels, faults

Every check of the layout passed: placement, grid, antennas, macros, routing (no
router marker), DRC with the main and extra rules (no marker), LVS, parasitics,
electrical, slack, clocks, port budgets, constraints and exceptions, as did
equivalence with the synthesized netlist and with the RTL, structure and crossings.
The sign-off command read a clock latency of 1.582 ns at the slow corner, 0.149 ns
of skew, 0.089 ns of skew at the port registers and a clock slew of 61 ps.

Timing at sign-off, extracted by the sign-off command, worst slack of each mode
and corner (hold includes removal):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow, 1.08 V, 125 C
     - +0.486 ns
     - +0.386 ns
   * - func
     - typical
     - +1.300 ns
     - +0.218 ns
   * - func
     - fast, 1.32 V, -40 C
     - +1.699 ns
     - +0.114 ns
   * - shift
     - slow
     - +13.044 ns
     - +0.386 ns
   * - shift
     - typical
     - +15.242 ns
     - +0.214 ns
   * - shift
     - fast
     - +16.539 ns
     - +0.110 ns

TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Port buffers (electrical)
     - 17 ports without
     - pass
   * - Removal, shift, fast
     - -0.025 ns
     - +0.162 ns (flow)
   * - Register insertion and skew, slow (own clock check)
     - 1.562 to 1.760 ns, 0.197 ns
     - 1.496 to 1.653 ns, 0.158 ns
   * - Bank clock offsets (planned -0.30 ns)
     - -0.301, -0.289 ns
     - -0.275, -0.271 ns
   * - Hold cells
     - 802, 1.61% of cell area
     - 686, 1.16% of cell area
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - Cell and macro area, utilization
     - 557,587 um2, 58%
     - 558,419 um2, 58%

Open items
----------

Every failure comes from the testbench, which stops on the RTL before the layout
counts:

- ``bench``: the workload reads 6 at 0x1b00 where the bench expects 8. The slice RTL
  has six contexts (``CONTEXTS = 6``), while the reference model of the testbench
  still has eight. The ``ring_reset`` and ``core_reset`` runs give no verdict within
  10 minutes, and ``ready`` stops with a context that owes 274 outputs.
- ``gatesim``: the crossbar's assertion ``one_word_per_slice`` (top RTL, line 101)
  fails on both netlists from every start.
- ``coverage``, ``mutants``, ``power`` and ``ir`` need a passing workload and did
  not run, and ``goals`` has no ``bench_slice_samples_per_kcycle`` figure for the
  same reason.
- ``record``: ``runs/signoff.csv`` has no row for the slice yet. The sign-off target
  of the Makefile now runs with ``--record``.

Not checked
-----------

- Power and IR drop could not run, since the workload fails on the RTL. The flow's
  own estimate at the slow corner, with inputs toggling in a tenth of the cycles,
  is 19.0 mW and a worst drop of 1.48 mV on VDD and 1.23 mV on VSS (0.14% and
  0.11%), against the 18 mV of the slice's share.
- The kit's extraction rules hold one model, so the flow's SPEF serves every
  corner. Sign-off extracts its own corners.

Recorded sign-off
-----------------

The same layout was judged again by ``make signoff`` on commit 726fa8e, after the
testbench had been reworked into twelve seeded runs and the design's checks armed
only after a reset. The slice's netlist and layout were unchanged. The run recorded
its figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 496 s
   PASS  coverage     3 of 3 items passed, 452 s
   PASS  gatesim      24 of 24 items passed, 581 s
   PASS  mutants      2 of 2 items passed, 692 s
   PASS  power        4 of 4 items passed, 472 s
   PASS  ir           2 of 2 items passed, 555 s
   PASS  drc          3 of 3 items passed, 1022 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS rsw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Workload, least samples per 1000 cycles over the slices
     - 1000
   * - Lines and branches covered
     - 100%, 100%
   * - Mutants caught, all and control logic
     - 28 of 30, 20 of 20
   * - Power on the workload, slow corner
     - 15.93 mW
   * - Static IR drop
     - 0.41 mV (0.034%)
   * - Setup and hold slack, worst
     - +0.486 ns (func, slow), +0.110 ns (shift, fast)

Both bench misses listed above were closed by the testbench rework, and the
gate-level failure by arming the checks after a reset. The power and drop figures
are from the workload on the final netlist without cell delays, so glitch power is
left out.

Sign-off with the outline goals
-------------------------------

The locked limits gained a goal on die area, and the slice's timing views gained the
``scan_clk`` arcs of shift mode. The slice's netlist and layout were unchanged. The
same layout was judged by ``make signoff`` in a work tree at commit 5439c81, and the
run recorded the same figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 28 s
   PASS  slack        42 of 42 items passed, 296 s
   PASS  bench        16 of 16 items passed, 397 s
   PASS  lvs          10 of 10 items passed, 448 s
   PASS  gatesim      24 of 24 items passed, 575 s
   PASS  mutants      2 of 2 items passed, 651 s
   PASS  drc          3 of 3 items passed, 942 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS rsw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals read ``die_area_um2`` 9.9927e+05 (at most 1e+06) and
``bench_slice_samples_per_kcycle`` 1000 (at least 1000). Mutants: survivors 7 and 22
(all modules), 28 of 30 and 20 of 20 caught.
