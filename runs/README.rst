Runs
====

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (cells and macros)
   * - ``rsw_slice_place`` (timing-driven, first RTL)
     - placement
     - +0.47 ns
     - 0
     - -0.48 ns (before tree)
     - 
     - 
     - 652,244 um2, 56.1%
   * - ``rsw_slice_place`` (wire length only, first RTL)
     - placement
     - -2.56 ns
     - -894.36 ns
     - -0.48 ns (before tree)
     - 
     - 
     - 656,803 um2, 56.5%
   * - ``rsw_slice_place``
     - placement
     - +0.82 ns
     - 0
     - -0.61 ns (before tree)
     - 
     - 
     - 537,135 um2, 55.5%
   * - ``rsw_slice_route``
     - finish
     - +0.98 ns
     - 0
     - -0.51 ns (slow)
     - 0
     - 0
     - 553,615 um2
   * - ``rsw_slice_clock`` (early bank clocks, hold on extracted routes)
     - finish
     - +0.60 ns
     - 0
     - +0.13 ns
     - 0
     - 0
     - 557,587 um2, 58%
   * - ``rsw_slice_signoff`` (first sign-off of that layout)
     - sign-off, stopped before the bench
     - met
     - 0
     - -0.025 ns (removal, shift, fast)
     - 0
     - 0
     - 557,587 um2
   * - ``rsw_slice_signoff`` (port buffers, reset delay)
     - sign-off
     - +0.486 ns (slow)
     - 0
     - +0.110 ns (shift, fast)
     - 0
     - 0
     - 558,419 um2, 58%
   * - ``rsw_slice_check_fault``
     - checks on faulty inputs
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``downhaul_rsw_place`` (trial slice view)
     - placement
     - -2.42 ns
     - -9.85 ns
     - -3.85 ns (before tree)
     - 0.099
     - 
     - 4,709,704 um2, 74%
   * - ``downhaul_rsw_place``
     - placement
     - +0.69 ns
     - 0
     - -0.62 ns (before tree)
     - 0.098
     - 
     - 5,450,984 um2, 73%
   * - ``downhaul_rsw_early``
     - early sign-off of the placement
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``downhaul_rsw_route``
     - finish, GDS
     - +0.64 ns
     - 0
     - +0.13 ns (extracted, both modes)
     - 
     - 0
     - 5,462,077 um2, 74%
   * - ``downhaul_rsw_signoff``
     - full sign-off, stopped after bench
     - +0.578 ns
     - 0
     - +0.126 ns func, +0.078 ns shift (fast)
     - 
     - 0 (extra rules off)
     - 259,782 um2 of cells
   * - ``downhaul_rsw_scan_clock`` (alternate grant, slices' scan clock tree)
     - finish, GDS, sign-off layout checks
     - +0.247 ns (slow)
     - 0
     - +0.113 ns (shift, fast); flat +0.031 ns
     - 502 edges over adjusted capacity, none over physical
     - 0
     - 282,830 um2 of cells, 74%
   * - ``rsw_slice_signoff`` (recorded, commit 726fa8e)
     - SIGNOFF PASS
     - +0.486 ns
     - 0
     - +0.110 ns (shift, fast)
     - 0
     - 0
     - 457,441 um2 of cells, 57.7%
   * - ``downhaul_rsw_signoff`` (recorded, commit 726fa8e)
     - SIGNOFF PASS
     - +0.247 ns
     - 0
     - +0.113 ns (shift, fast)
     - 0
     - 0
     - 282,830 um2 of cells, 74%

   * - ``downhaul_rsw_scan_views`` (two-mode slice views, commit d9f3151)
     - finish, GDS, sign-off timing checks
     - +0.485 ns (slow)
     - 0
     - +0.081 ns (shift, fast); flat +0.091 ns
     - 
     - 0
     - 276,186 um2 of cells
   * - ``rsw_slice_signoff`` (recorded, outline goals, work tree at 5439c81)
     - SIGNOFF PASS
     - +0.486 ns
     - 0
     - +0.110 ns (shift, fast)
     - 0
     - 0
     - 457,441 um2 of cells, 57.7%
   * - ``downhaul_rsw_signoff`` (outline goals, work tree at 5439c81)
     - sign-off, stopped after the antenna check failed (ratio 206.45 at a slice input)
     - met
     - 0
     - met
     - 
     - 
     - 
   * - ``downhaul_rsw_signoff`` (slice-input diode strips, commit 91232c8)
     - SIGNOFF PASS
     - +0.274 ns
     - 0
     - +0.016 ns (shift, fast); flat +0.039 ns
     - 291 edges over adjusted capacity, none over physical
     - 0
     - 284,244 um2 of cells, 74%

   * - ``downhaul_rsw_signoff`` (recorded, repeaters on the scan_clk feeds, commit 3cfac48)
     - SIGNOFF PASS
     - +0.497 ns
     - 0
     - +0.113 ns (func, fast), +0.130 ns (shift, fast); flat +0.128 ns
     - 350 edges over adjusted capacity, none over physical
     - 0
     - 278,576 um2 of cells, 74%
   * - ``release`` (release 1.1: clean clone of 315e70c, ``--release`` at three levels)
     - SIGNOFF PASS at every level
     - +0.498 ns (ECO), +0.497 ns (release 1.0's top), +0.486 ns (slice)
     - 0
     - +0.113 ns (ECO and top), +0.110 ns (slice)
     - 
     - 0
     - as recorded above
   * - ``release`` (release 1.0: clean clone of 7ddf021, ``--release`` at both levels)
     - SIGNOFF PASS at both levels
     - +0.497 ns (top), +0.486 ns (slice)
     - 0
     - +0.113 ns (top), +0.110 ns (slice)
     - 
     - 0
     - as recorded above
   * - ``release`` (first candidate: clean clone of c142fb6, ``--release`` at both levels)
     - SIGNOFF PASS at both levels
     - +0.274 ns (top), +0.486 ns (slice)
     - 0
     - +0.016 ns (top), +0.110 ns (slice)
     - 
     - 0
     - as recorded above

   * - ``downhaul_rsw_eco1`` (release 1.1, first whole sign-off of the ECO)
     - SIGNOFF FAIL (bench before the bench knew the registers; levels, DRC and LVS
       on a rewritten slice GDS)
     - +0.243 ns
     - 0
     - +0.113 ns (func, fast), +0.130 ns (shift, fast)
     - 
     - 0
     - 279,670 um2 of cells, 74%
   * - ``downhaul_rsw_eco1`` (release 1.1, recorded)
     - SIGNOFF PASS
     - +0.498 ns
     - 0
     - +0.113 ns (func, fast), +0.130 ns (shift, fast); flat +0.127 ns
     - 
     - 0
     - 279,677 um2 of cells, 74%
   * - ``downhaul_rsw_capture`` (the slice, capture mode with ``scan_en`` free)
     - SIGNOFF OPEN (``port_buffers`` on ``scan_en``, listed at the time)
     - +0.486 ns
     - 0
     - +0.022 ns (capture, fast)
     - 
     - 0
     - 457,441 um2 of cells
   * - ``downhaul_rsw_capture`` (release 1.1's top, capture mode added, timing only)
     - SIGNOFF FAIL (hold, capture, fast)
     - +0.498 ns
     - 0
     - -0.016 ns (capture, fast); flat +0.019 ns
     - 
     - 
     - 279,677 um2 of cells, 74%
   * - ``downhaul_rsw_eco2`` (release 1.2, first whole sign-off)
     - SIGNOFF OPEN (``levels``: the slice's run was open)
     - +0.498 ns
     - 0
     - +0.113 ns (func, fast), +0.130 ns (shift and capture, fast); flat +0.127 ns
     - 
     - 0
     - 279,693 um2 of cells, 74%
   * - ``downhaul_rsw_capture`` (the slice, recorded, ``scan_en`` held in capture)
     - SIGNOFF PASS
     - +0.486 ns
     - 0
     - +0.110 ns (shift and capture, fast)
     - 
     - 0
     - 457,441 um2 of cells
   * - ``downhaul_rsw_eco2`` (release 1.2, recorded)
     - SIGNOFF PASS
     - +0.498 ns
     - 0
     - +0.113 ns (func, fast), +0.130 ns (shift and capture, fast); flat +0.127 ns
     - 
     - 0
     - 279,693 um2 of cells, 74%
   * - ``rsw_slice_revb`` (release 2.0, trial, names of nets equal to their tie cells)
     - SIGNOFF FAIL (``rtl``, ``structure``, ``crossings``, ``equiv`` and ``frozen`` could not read the netlist)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``rsw_slice_revb`` (release 2.0, second trial, not recorded)
     - SIGNOFF FAIL (``record`` only)
     - +0.639 ns
     - 0
     - +0.13 ns
     - 
     - 0
     - 460,610 um2 of cells
   * - ``rsw_slice_revb`` (release 2.0, recorded)
     - SIGNOFF PASS
     - +0.625 ns
     - 0
     - +0.135 ns (func, shift and capture, fast)
     - 
     - 0
     - 459,852 um2 of cells, 57.9%
   * - ``downhaul_rsw_revb`` (release 2.0, trial placements)
     - placement; pins moved, spares out of reach, ``scan_clk`` net split
     - +0.37 to +0.55 ns (estimated)
     - 
     - 
     - 
     - 
     - 
   * - ``downhaul_rsw_revb`` (release 2.0, recorded)
     - SIGNOFF PASS
     - +0.388 ns
     - 0
     - +0.129 ns (func, shift and capture, fast); flat +0.133 ns
     - 
     - 0
     - 271,260 um2 of cells, 73.9%

   * - ``rsw_slice_revb1`` (release 2.1, first trial, one spare at a time)
     - partial sign-off, every layout and timing check passed; bench not yet patched
     - +0.625 ns
     - 0
     - +0.135 ns
     - 
     - 0
     - 459,852 um2 of cells, 57.9%
   * - ``rsw_slice_revb1`` (release 2.1, recorded)
     - SIGNOFF PASS
     - +0.625 ns
     - 0
     - +0.135 ns (func, shift and capture, fast)
     - 
     - 0
     - 459,852 um2 of cells, 57.9%, 36 nets rerouted
   * - ``downhaul_rsw_revb1`` (release 2.1, recorded)
     - SIGNOFF PASS
     - +0.388 ns
     - 0
     - +0.129 ns (func, shift and capture, fast); flat +0.133 ns
     - 
     - 0
     - 271,260 um2 of cells, 73.9%, 9 nets rerouted
   * - ``release`` (release 2.1: clean clone of 157d7d1, ``--release`` at both levels)
     - SIGNOFF PASS at both levels
     - +0.388 ns (top), +0.625 ns (slice)
     - 0
     - +0.129 ns (top), +0.135 ns (slice)
     - 
     - 0
     - as recorded above

   * - ``revc_trial`` (revision C at 7.5 ns, slice, revision B1's RTL)
     - clock tree, early sign-off partial with every check passed
     - +0.117 ns (estimated parasitics)
     - 0
     - +0.101 ns (fast)
     - 
     - 
     - 562,484 um2 of cells and macros, 58%
   * - ``revc_trial`` (revision C at 7.5 ns, top, release 2.1's slice views)
     - clock tree, early sign-off partial with every check passed
     - -0.267 ns (``poolN_ready``, estimated parasitics)
     - -0.96 ns
     - +0.086 ns (fast)
     - 
     - 
     - 5,466,503 um2 with the slices and banks, 74%
   * - ``downhaul_rsw_revc1`` (first layout, revision C's mux copies)
     - routed, flow's extraction
     - -0.075 ns (``poolN_ready``)
     - -0.11 ns
     - +0.12 ns
     - 
     - 0
     - dropped: 774 registers behind the clock mux's copy 0.45 ns early
   * - ``downhaul_rsw_revc1`` (record)
     - signed off
     - +0.092 ns
     - 0
     - +0.084 ns (fast)
     - 
     - 0
     - 288,109 um2 of cells, 5,202,295 um2 of macros

``signoff.csv`` is written by the sign-off command (``make record-LEVEL``) from the
recorded runs above. Each record names the commit it ran on. ``make signoff`` and
``make signoff-releases`` judge against it and do not write it.
