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
