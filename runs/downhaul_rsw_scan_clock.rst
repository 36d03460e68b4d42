Top rebuilt with the alternate grant and the slices' scan clock tree
===================================================================

The top was rebuilt from synthesis after two changes. The bank arbiter grants a
queued alternate at a bank that no queue head targets (the contention run had
delivered 1.54 words a cycle against the 1.74 its streams needed), and the
slices' ``scan_clk`` pins got a balanced tree of their own. The slice's netlist
and layout did not change.

Cause of the flat shift-mode miss
---------------------------------

The functional constraints hold ``scan_clk`` low, so the tree builder never built
it. One port buffer drove a 3.3 mm net to the four slice pins, and at the fast
corner the pins saw 0.730, 0.670, 0.261 and 0.209 ns from ``u_slice0`` to
``u_slice3``. Flat timing then missed hold on ``u_slice3``'s pool outputs:

.. code-block:: text

   0.801    0.801   clock network delay (propagated)
   0.000    0.801 ^ u_slice3/u_out_fifo.pool_i[4]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   ...
           -0.255   slack (VIOLATED)

The top's own timing reads each slice through its functional timing view, which
has no ``scan_clk`` arcs, so it did not see these paths. The own flat check also
read its constraints before the parasitics, which placed the mean-arrival
reference on unannotated latencies. It now reads them after, as sign-off does.

The clock stage now adds repeaters, a root between the slices, a buffer per pair
and a driver per pin, and the route stage balances the tree against the mean of
the top's ``scan_clk`` registers on the extracted wires
(``7_finish.scan_schedule.txt``):

.. code-block:: text

   scan_clk   top registers  2258  2.055 to 3.384 ns, mean 3.105 ns
   scan_clk   u_slice0 pin 1.527 ns, slew 0.050 ns, insertion 1.541 ns, registers 3.068 ns
   scan_clk   u_slice3 pin 1.543 ns, slew 0.041 ns, insertion 1.536 ns, registers 3.079 ns

Results
-------

Flat timing (``make check-flat-timing-downhaul_rsw``), worst slack in ns:

============= ================ ================
Mode, corner  Before           After
============= ================ ================
func, slow    +0.573 / +0.360  +0.460 / +0.339
func, fast    +1.819 / +0.127  +1.803 / +0.127
shift, slow   +10.505 / -0.152 +11.635 / +0.339
shift, fast   +15.266 / -0.255 +15.794 / +0.031
============= ================ ================

Each cell gives setup / hold. The functional setup loss is on ``pool2_ready`` to
the slice's output credit, where the functional hold repair put a delay cell on
the input buffer.

The layout checks of sign-off on this build (run of the layout, logic and timing
checks alone, ``--only``) all passed: slack, electrical, clocks, routing with no
router violation, antennas, DRC and LVS. Sign-off's extraction gave these worst
slacks in ns:

====== ======= ======== ======= =======
Mode   Check   Slow     Typical Fast
====== ======= ======== ======= =======
func   setup   +0.247   +1.345  +1.811
func   hold    +0.348   +0.217  +0.115
shift  setup   +13.053  +15.446 +16.625
shift  hold    +0.348   +0.217  +0.113
====== ======= ======== ======= =======

- Cell area 282,830 um2 (was 259,782 um2), of which hold buffers are 4.79% (1,099
  cells), against 3.89% before. The alternate grant added the queue's alternate
  selection and a second grant stage per bank.
- Global routing ended with 502 gcell edges over the adjusted capacity by 682
  tracks, all within the physical tracks, and detailed routing with no violation.
- Clock insertion of ``clk_core`` through the hierarchy 3.403 ns and skew 0.305 ns
  (limits 5.1 and 0.8 ns, ``make check-clock-downhaul_rsw``).

Not checked here: the top's shift-mode sign-off still cannot time paths through a
slice, because the slice's timing views are written from the functional
constraints. Flat timing is the only check of those paths.
