Slice placement
===============

This run took ``rsw_slice`` from synthesis through the floorplan, the grid, global
placement, scan stitching and repair (``make rsw_slice-ci``), then checked the
placed design against the floorplan plan, proved the placed netlist equal to the
RTL and ran the early sign-off on the placed DEF. The RTL had eight contexts.

Results
-------

Slow corner (1.08 V, 125 C), ideal clocks, wires estimated from placement, 5%
derates and 0.2553 ns of setup uncertainty, with scan cells and clock gates in place:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells, flip-flops, clock gates
     - 19,315 (2 banks), 4,190, 94
   * - Core, aspect
     - 1,202.88 x 805.14 um, 1.494
   * - Utilization (synthesized netlist as scan cells, and banks)
     - 53.00%
   * - Utilization after placement repair
     - 55.46%
   * - Scan chains
     - 2 x 2,095 cells
   * - WNS, TNS (clk_core)
     - +0.82 ns, 0
   * - Worst hold before the tree
     - -0.61 ns (repaired behind the tree)
   * - Equivalence of ``4_place.v`` with the RTL
     - proved, ``scan_en`` held at 0
   * - Early sign-off
     - SIGNOFF PARTIAL: lock, sdc, constrained and exceptions pass

Worst paths by interface:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Worst
   * - ``pool_ready`` into the FIFO read side and credit count
     - +0.82 ns
     - ``pool_ready`` to ``u_out_fifo.credit[3]``
   * - Register to register
     - +1.11 ns
     - fetch cursor into ``g_context[5].u_context.request_word[8]``
   * - Returned word into the slot state
     - +1.11 ns
     - ``fetch_word_tag[2]`` to ``g_context[3].u_context.slot_state[3]``
   * - Output register to ``pool_*``
     - +1.97 ns
     - ``pool_ctx[3]``
   * - Request register to ``fetch_req_*``
     - +2.39 ns
     - ``fetch_req_tag[2]``

The late ``ready`` reaches only the FIFO read side and the credit count, as planned,
and leaves the 5.8 ns budget with 1.25 ns of logic:

.. code-block:: text

   5.800    5.800 ^ input external delay
   0.019    5.819 ^ pool_ready (in)
   0.098    5.917 v _28797_/Y (sg13g2_nand2_2)
   ...
   0.161    7.067 v _28813_/Y (sg13g2_xnor2_1)
   7.889   data required time
   0.821   slack (MET)

In an earlier placement of the same RTL the pick loop, from a context's band and
slot state through eligibility and the round-robin into the output credit count,
was the worst register path at +0.73 ns over 28 levels.

Cause and fix
-------------

The first placement of the slice RTL (24,401 cells, 5,320 flip-flops, before the RTL
settled at 19,315) met timing by +0.47 ns, but timing-driven global placement added
6.3% of cell area and repair another 0.7%, so the placed design stood at 56.1%
against the 53.18% of the floorplan. A placement without the timing drive was tried
to see whether that area was needed. It was: repair then put 3,058 buffers on long
wires for the same area, and the slice missed by 2.56 ns. The timing drive stays, and
the floorplan check holds the synthesized netlist to 53% and the placement's own
growth under 6 points.

.. list-table::
   :header-rows: 1

   * - Global placement
     - WNS
     - TNS
     - Buffers from repair
     - Utilization placed
   * - timing-driven
     - +0.47 ns
     - 0
     - 249
     - 56.1%
   * - wire length only
     - -2.56 ns
     - -894.36 ns
     - 3,058
     - 56.5%

The platform's copy of the coefficient bank's Liberty gives ``A_DOUT`` a capacitance
limit of 6.4e-14 in a library of picofarads, which left 128 drivers over their limit
after repair (RSZ-9601). The kit's own SRAM library has 0.064 and is otherwise the
same; the flow and the sign-off configuration now read it, and repair meets the
limit.

The first outline was rounded to the nearest row and site separately and came out
at 52.80%. The width is now set by the area for the row count nearest 1.5:1, which
gives 53.00% at an aspect of 1.494.

Not checked
-----------

- Hold and clock skew are judged only behind the tree (``make rsw_slice-clock``).
- IR drop is not measured here.
- ``fetch_word_tag[0]`` drives nothing in the netlist: the RTL reads the returned
  generation bit only in an assertion, so synthesis drops it. Sign-off's structure
  check will list it as an unread input.
