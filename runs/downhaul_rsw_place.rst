Top placement with the slices as blocks
=======================================

This run took the top ``downhaul_rsw`` from synthesis through the floorplan, the grid,
global placement, scan stitching and repair, with the four slices as blocks. The slice
flow had not yet written its own abstract and timing views, so both were written from
the slice's routed database (``build/rsw_slice/6_route.def``) with OpenROAD's
``write_abstract_lef`` and ``write_timing_model``, one session per corner, from the
slice constraints without their driving cells. The slice is 1,223.04 x 820.26 um.
Figures at the slice boundary hold only as far as that slice layout does.

Cause and fix
-------------

The first placements used views of a trial slice floorplan, placed but without a clock
tree. They read -2.42 ns on clk_core, on ``poolN_ready`` into each slice:

.. code-block:: text

   5.690   data arrival time
  -4.393   4.117   clock network delay (ideal)
  -0.589   3.273   library setup time
  -2.417   slack (VIOLATED)

That view carried a clock tree path of 4.39 ns (an unbuffered clock net), which the
timer takes off the required time at the slice's pins while the top's clocks are still
ideal. With a built tree in the slice the path is 2.08 ns at the slow corner, and the
same paths met. The views of the routed slice were used from then on.

The register-ring node was first placed at mid-height, about 950 um south of its pins.
An inclusive region at the north end of the middle column now holds it, its clock mux
and its reset synchronizer.

Results
-------

Slow corner (1.08 V, 125 C), ideal clocks, wires estimated from placement:

=============================== ================ ==================
Figure                          Trial slice view Routed slice view
=============================== ================ ==================
Die                             2,103.84 x       2,222.88 x
                                3,129.84 um      3,447.36 um
WNS clk_core                    -2.42 ns         +0.69 ns
TNS                             -9.85 ns         0
Worst hold (before the tree)    -3.85 ns         -0.62 ns
=============================== ================ ==================

================================================ ========= ================================
Path                                             Slack     Worst
================================================ ========= ================================
Slice fetch request into the queue priority      +0.69 ns  u_slice0 to g_queue[0] head
Bank read data to the DOUT capture register      +1.00 ns  u_bank_l1_0 ``B_DOUT[25]``
Queue head to grant to ``B_MEN``, ``B_REN``      +2.94 ns  g_queue[3] to u_bank_l1_0
Slice output register to ``poolN_*``             +1.70 ns  pool0_i[4]
``poolN_ready`` into the slice                   +1.33 ns  pool2_ready
================================================ ========= ================================

The farthest grant, from the queues at mid-height to the L1 pair at the north end,
arrives at 4.72 ns. Its last gate, the route of about 1.3 mm and the drivers on it take
2.7 ns of that. The worst path starts at the slice's ``fetch_req_valid`` pin, which
drives eight loads (0.18 pF) unbuffered, with a slew of 1.15 ns.

Other figures: 8,832 cells after synthesis (2,254 registers), 12,908 placed cells
after scan, port buffers and repair, final overflow of global placement 0.098. The
chains hold 1,127 top flip-flops each (chain 0 through clk_adc, chain 1 through
clk_ring) with two lockup latches each, and chains 2 to 9 run through the slices'
scan pins.

Not checked
-----------

- Hold before the tree is not meaningful and was not judged.
- The clock schedule (early ``B_CLK`` and ``A_CLK`` on the ring banks) is not built,
  so the bank read figures above carry no offset.
- The later stage scripts ran on this placement as a trial: the clock tree (WNS
  +0.56 ns, hold +0.10 ns), routing with no router violation and no antenna fault, and
  extraction (WNS +0.87 ns). Hold after extraction fails by 0.37 ns at the slow corner
  on ``B_ADDR`` of u_bank_l5_0 (the bank's hold time is 0.82 ns there). None of these
  stages is part of this result.
