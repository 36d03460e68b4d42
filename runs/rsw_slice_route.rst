Slice routed to the finish stage
================================

The placed slice of the placement record was taken on through the clock tree,
routing and extraction (``make rsw_slice-finish``) to see whether the later stages
run. They do, in under a minute on eight threads, with no routing violation. The
estimated supply drop at 16.5 mW is 1.1 mV on VDD and 1.2 mV on VSS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Worst hold
     - Wires
   * - clock tree (estimated wires)
     - +0.39 ns
     - 0
     - +0.10 ns
     - 
   * - finish (extracted, slow corner)
     - +0.98 ns
     - 0
     - -0.51 ns
     - 0 violations, 0 antenna faults

The tree drives 4,192 sinks through 759 buffers, with a latency of 1.44 to 1.74 ns
and 300 ps of skew by the tree builder's estimate, within the 2.7 ns and 0.6 ns
limits.

Cause and fix
-------------

Hold at the coefficient banks' data pins fails at the slow corner once the wires are
extracted:

.. code-block:: text

   0.987    0.987   clock network delay (propagated)
   0.306    1.293 ^ u_coef.stage_high[22]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   0.000    1.409 ^ u_coef.g_bank[1].u_bank.u_sram/A_DIN[54]
   0.898 ^ u_coef.g_bank[1].u_bank.u_sram/A_CLK
   1.021    1.919   library hold time
  -0.511   slack (VIOLATED)

Behind the tree the bank data pins read +0.30 ns or more at the slow corner, because the placement estimate gave the
staging register 0.54 ns of clock-to-output and its inverter pair 0.48 ns, against
0.31 and 0.12 ns extracted. The hold repair therefore saw no miss. The fix is the
planned early clock on the banks together with a hold repair on extracted wires (the
ECO round), which is not done yet.

Not checked
-----------

- Sign-off of the routed slice and IR drop. The per-corner timing views and the
  abstract are written (``make rsw_slice-views``) but not yet checked against the
  layout.
