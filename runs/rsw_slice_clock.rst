Slice clock tree with the early bank clocks
===========================================

This run took the placed slice through the clock tree, routing and extraction
(``make rsw_slice-finish``) with the planned skew schedule built into the tree, and
with hold repaired once more on the extracted routes. It replaces the trial of the
routing record.

Schedule
--------

The two coefficient banks' ``A_CLK`` pins are taken off the clock net before the
tree is built, so that the tree balances the 4,190 registers alone. Each pin is then
driven by an ``sg13g2_buf_4`` beside the bank, whose input is tied to the tree net
that brings the pin nearest to 0.3 ns before the mean register arrival. The ten
nearest nets by predicted arrival within 600 um are each tried on estimated wires
and the best is kept. A net at the fanout limit of 8 is not a candidate.

.. code-block:: text

   mean register arrival 1.749 ns, bank clock target 1.449 ns
   u_coef.g_bank\[0\].u_bank.u_sram/A_CLK chosen: clknet_4_0_0__00153_, +0.014 ns from target
   u_coef.g_bank\[1\].u_bank.u_sram/A_CLK chosen: clknet_leaf_6__00153_, +0.033 ns from target

The project's clock check (``make check-clock-rsw_slice``) reads the extracted slice
at the slow corner:

.. code-block:: text

   clk_core registers: 4190 pins, 1.562 to 1.760 ns, mean 1.680 ns
   clk_core insertion 1.760 ns, limit 2.70
   clk_core skew 0.197 ns, limit 0.60
   clk_core u_coef.g_bank*.u_bank.u_sram/A_CLK: 2 pins, 1.380 to 1.391 ns, offset -0.301 to -0.289 ns, planned -0.30
   clock_tree rsw_slice: PASS

Hold on extracted wires
-----------------------

The finish stage of the earlier trial ran ``extract_parasitics`` and reported timing
without reading the result back, so its -0.51 ns at ``A_DIN`` was timed with no wire
load at all. The finish and routing stages now write the SPEF and read it back.

With the wires read, the estimates still missed hold at the bank inputs. At global
route the repair saw its worst hold end at +0.013 ns (``A_DIN[33]`` of bank 0) and
added 126 cells, while the extracted routes showed 61 ends under the 0.1 ns margin.
The routing stage therefore repairs hold once more on the extracted routes: it
removes the fill, repairs, places the new cells, removes the wires of every net that
reaches a new, resized or moved cell, and routes those nets again before the fill
goes back. That round added 496 cells and rerouted 902 nets, with no routing
violation and no antenna fault afterwards.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial (routing record)
     - This run
   * - Bank clock offset from the mean register arrival
     - -0.21 and -0.27 ns (not built on purpose)
     - -0.301 and -0.289 ns
   * - Register insertion, skew (slow, extracted)
     - 1.44 to 1.74 ns, 0.30 ns (tree estimate)
     - 1.562 to 1.760 ns, 0.197 ns
   * - Worst setup, flow (both corners, extracted)
     - +0.98 ns (no wire load)
     - +0.60 ns
   * - Worst hold, flow (both corners, extracted)
     - -0.51 ns (no wire load)
     - +0.13 ns
   * - Hold cells, share of cell area
     - 
     - 802 cells, 7,363 um2, 1.61% (limit 10%)
   * - Cell and macro area, utilization
     - 553,615 um2
     - 557,587 um2, 58%

Sign-off of this layout is in the sign-off record of the slice.

Not checked
-----------

- The estimate of the bank clock wire is only good to about 30 ps, so the offsets
  are measured again on every extracted layout by the clock check.
