Revision B1 of the slice
========================

Release 2.1 limits each pool sample to -127 and 127 by a metal-only change of
revision B's routed slice (Downhaul-RSW plan, Revision B1). All figures are from
the run of commit d053789's flow in the work tree (``make rsw_slice_revb1-views``)
and its sign-off (``build/signoff/rsw_slice_revb1``).

Where the fix went
------------------

Between stage 4 of the filter and the output queue, where revision B's slice had
7.05 ns of setup slack at the slow corner, against 0.84 ns at the pool registers'
inputs and 3.53 ns at stage 4's own inputs. The plan's table gives every candidate
point. Bit 0 of I and of Q is set when bits 7 to 1 read ``1000000``, through seven
spare gates for each.

Spares used
-----------

From ``eco/spares_used.tsv`` and the spare check's ``spare_used.tsv``. The distance
is Manhattan from the centre of bit 0's loads.

============== ================= ============== ================= =====================================
Cell           Kind              Distance (um)  Drives            Inputs
============== ================= ============== ================= =====================================
spare_g018_02  NOR2              112            limit_i_low56     ``s4_i[5]``, ``s4_i[6]``
spare_g018_00  NAND2             105            limit_i_none      limit_i_low56, copy of ``s4_i[7]``
spare_g018_03  NOR2              87             limit_i_hit       limit_i_any, limit_i_none
spare_g018_06  MUX2              102            limit_i_bit0      A0 ``s4_i[0]``, A1 and S limit_i_hit
spare_g013_02  NOR2              214            limit_i_low12     ``s4_i[1]``, copy of ``s4_i[2]``
spare_g013_03  NOR2              200            limit_i_low34     copy of ``s4_i[3]``, ``s4_i[4]``
spare_g013_00  NAND2             198            limit_i_any       limit_i_low12, limit_i_low34
spare_g017_02  NOR2              216            limit_q_low56     ``s4_q[5]``, ``s4_q[6]``
spare_g017_00  NAND2             218            limit_q_none      limit_q_low56, copy of ``s4_q[7]``
spare_g017_03  NOR2              204            limit_q_hit       limit_q_any, limit_q_none
spare_g017_06  MUX2              228            limit_q_bit0      A0 ``s4_q[0]``, A1 and S limit_q_hit
spare_g012_02  NOR2              240            limit_q_low12     ``s4_q[1]``, ``s4_q[2]``
spare_g012_03  NOR2              252            limit_q_low34     copy of ``s4_q[3]``, ``s4_q[4]``
spare_g012_00  NAND2             254            limit_q_any       limit_q_low12, limit_q_low34
============== ================= ============== ================= =====================================

A copy is the output of the buffer that repair put on the register's output, read
where the register's own net reaches Metal4 (``s4_i[2]``, ``[3]``, ``[7]``,
``s4_q[3]``, ``[7]``). Each multiplexer drives the four loads that bit 0's register
drove: three queue entries and the buffer to the other six. The scan input of the
next chain flop stays on the register. The other 21 groups stay whole.

Nets and masks
--------------

The edit step changed 36 nets (``eco/changed_nets.txt``): 14 value nets that gain
a load, the two bit 0 nets whose loads moved, 14 new nets, and 6 tie nets that
lose pins. Sign-off counts the same
(``nets_rerouted`` 36, goal at most 44), with no cell added, removed, resized or
moved. The routing session held 24,167 nets as special wiring and routed the 36 on
Metal1 to Metal3, 6.3 mm of wire, with no violation after the router's repair.

The mask list (``make mask-list-rsw_slice``) against revision B's slice:

=========== ======== ============== ========
Layer       GDS      XOR area, um2  Polygons
=========== ======== ============== ========
Metal1      8/0      15.58          33
Via1        19/0     2.20           68
Metal2      10/0     522.65         209
Via2        29/0     9.42           262
Metal3      30/0     754.60         118
Via3        49/0     0.07           2
Metal4      50/0     11.73          1
=========== ======== ============== ========

Every other layer is equal. The Metal4 segment and the Via3 cut are those of
``u_fir.s4_q[0]``, bit 0 of Q's stage 4 register, whose loads moved to the
multiplexer. The router laid the net again on Metal1 to Metal3, and sign-off's
frozen check reads:

::

  PASS  frozen       14 of 14 items passed
          note: layer/Metal4: frozen.except allows 1 changes
          note: layer/Via3: frozen.except allows 1 changes

Timing
------

Setup and hold at the queue entries that take bit 0, from the stage's own
extraction (``eco/paths_before.txt``, ``reports/7_finish.eco_paths.txt``):

====== ====== ============ ============
Corner Check  Revision B   Revision B1
====== ====== ============ ============
slow   setup  +7.051 ns    +4.987 ns
slow   hold   +0.495 ns    +0.885 ns
fast   setup  +7.765 ns    +6.939 ns
fast   hold   +0.170 ns    +0.326 ns
====== ====== ============ ============

A first trial took each gate from the nearest group that had one, over three
groups for each fix, and read +3.867 ns at the slow corner. Taking the gates by
group (Design review, Release 2.1, M3) gained 1.1 ns.

Sign-off's worst slack is that of revision B in every mode and corner within
0.1 ps (``runs/release_2_1_table``): setup +0.625 ns, hold +0.135 ns, both at
paths that the change did not touch. The reports of each mode
(``reports/7_finish.MODE.*``) read func +0.76 / +0.14 ns, shift +14.09 / +0.13 ns
and capture +13.30 / +0.12 ns.

Sign-off
--------

From ``make signoff``:

::

  PASS  equiv        6 of 6 items passed, 236 s
  PASS  bench        16 of 16 items passed, 634 s
  PASS  gatesim      24 of 24 items passed, 663 s
  PASS  mutants      2 of 2 items passed, 740 s
  PASS  drc          3 of 3 items passed, 918 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       12 of 12 items passed, 466 s
  SIGNOFF PASS rsw_slice_revb1: 31 passed; not applicable: rebuilt, levels, record

Lines and branches are covered 100%, mutants 28 of 30 and 20 of 20, with the
survivors of revision B (7 and 22). The twelve faults of the change each failed
the bench.

.. image:: rsw_slice_revb1_units.png
   :width: 640

``runs/rsw_slice_revb1_units.png`` (``make revb1-unit-pictures``): the used spares
ringed and the rerouted wires drawn in magenta, over the cells by unit.

Not checked: the spares' cells are simulated only as the gate-level bench runs
them, with the rest of the netlist; no test drives the fix's gates alone.
