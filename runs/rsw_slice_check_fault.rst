Checks on faulty inputs
=======================

Each check that the slice flow adds was run once on a faulty input, to see it fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Outcome
   * - Floorplan check
     - coefficient bank 1 turned from MX to R0 in a copy of ``4_place.def``
     - ``FAIL: u_coef.g_bank\[1\].u_bank.u_sram is R0, planned MX``, exit 1
   * - Constraint that matches nothing
     - the functional constraints with an added delay on ``fetch_wrod_data*``
     - ``FLOW FAIL: get_ports fetch_wrod_data* matches nothing``, exit 1
   * - Unconstrained endpoint
     - the functional constraints without the pool link's output delays
     - ``FLOW FAIL: constraints leave gaps: pool_ctx[0]``, exit 1
   * - Illegal macro
     - bank 1 unfixed and moved into the cell area of the placed database
     - ``FLOW FAIL: macro u_coef.g_bank\[1\].u_bank.u_sram is not fixed``, exit 1
   * - Unconnected supply
     - the VDD pin of one cell disconnected in the placed database
     - ``FLOW FAIL: supply pin _15350_/VDD is not on a supply net``, exit 1
   * - Equivalence
     - cell ``_15262_`` of ``4_place.v`` changed from ``sg13g2_nand2_1`` to ``sg13g2_nor2_1``
     - ``equivalence: FAILED, the netlist differs from the RTL``, exit 1

The floorplan fault was made with

.. code-block:: text

   sed 's/\(u_coef.g_bank\\\[1\\\].u_bank.u_sram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) FS/\1 N/' \
     build/rsw_slice/4_place.def > build/rsw_slice/bad/4_place.def

and the others by short scripts that load the placed database, make the change and
call the flow's own check. On the unchanged inputs every check passes.
