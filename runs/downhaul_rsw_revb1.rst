Revision B1 of the top
======================

Release 2.1 sets the top's identity to 0x52535703 by a metal-only change of
revision B's routed top, on the revision B1 slice's views (Downhaul-RSW plan,
Revision B1). All figures are from the run of commit d053789's flow in the work
tree (``make downhaul_rsw_revb1-views``) and its sign-off
(``build/signoff/downhaul_rsw_revb1``).

Where the fix went
------------------

Into the input of ``u_top_regs.cfg_rdata[0]``, which revision B's read logic drives
from a NAND4 of the other registers' read terms. The identity's zero in bit 0 was
folded away in synthesis, so no tie cell could be moved, and a read of address 0
now sets the bit through three spares. ``find_nets.py`` matched the decode's terms
in revision B's netlist and proved each over all 16,384 values of the bridge's
address, valid and write registers (``logs/eco_functions.log``):

::

  find_nets: address_high_zero: _08312_, proved over all 16384 values
  find_nets: address_low_zero: _08318_, proved over all 16384 values
  find_nets: read_idle: _08307_ net4177 net4178 net4179 net4180, proved over all 16384 values
  find_nets: identity_read: _08343_ net4433, proved over all 16384 values

Both nets of the whole term (``identity_read``) run on Metal4, so the stage built
it again from the first usable net of each part: ``_08312_``, ``_08318_`` and
``_08307_``, which keeps 8 loads with the new one.

============== ====== ============== ============== ============================================
Cell           Kind   Distance (um)  Drives         Inputs
============== ====== ============== ============== ============================================
spare_g028_00  NAND2  102            identity_miss  ``_08312_``, ``_08318_``
spare_g028_02  NOR2   87             identity_hit   identity_miss, ``_08307_`` (no read)
spare_g028_06  MUX2   89             identity_bit0  A0 ``_08326_`` (bit 0 as before), A1 and S identity_hit
============== ====== ============== ============== ============================================

The distance is Manhattan from the register. The top's other 46 groups stay whole.
The identity thus cost three spares and nine nets where a tied constant would have
cost one net. The plan (Revision B1, The identity) says how the next base-layer
revision makes the version field metal-programmable.

Nets and masks
--------------

Nine nets changed: the three decode nets and ``_08326_``, which gain or trade a
load, the three new nets, and the group's two tie nets. Sign-off counts 9
(``nets_rerouted``, goal at most 10), with no cell added, removed, resized or
moved. The routing session held 15,514 nets as special wiring and routed the nine
on Metal1 to Metal3, 0.66 mm of wire. Sign-off's frozen check holds Metal4 and
above at the top and passed 13 of 13 items.

The mask list of the merged top (``make mask-list-downhaul_rsw``), with the four
slices of revision B1 inside:

=========== ======== ============== ========
Layer       GDS      XOR area, um2  Polygons
=========== ======== ============== ========
Metal1      8/0      70.20          146
Via1        19/0     9.79           305
Metal2      10/0     2,177.11       897
Via2        29/0     40.02          1,117
Metal3      30/0     3,056.79       503
Via3        49/0     0.29           8
Metal4      50/0     46.94          4
=========== ======== ============== ========

Via3 and Metal4 differ by four times the slice's figures, one segment and cut for
each slice copy. The top's own wiring changed Metal1 to Metal3 alone.

Timing
------

Setup and hold at ``u_top_regs.cfg_rdata[0]``, from the stage's own extraction:

====== ====== ============ ============
Corner Check  Revision B   Revision B1
====== ====== ============ ============
slow   setup  +3.958 ns    +3.506 ns
slow   hold   +0.798 ns    +1.149 ns
fast   setup  +6.543 ns    +6.366 ns
fast   hold   +0.297 ns    +0.437 ns
====== ====== ============ ============

Sign-off's worst slack is that of revision B in every mode and corner
(``runs/release_2_1_table``): setup +0.388 ns, hold +0.129 ns. The reports of each
mode read func +0.46 / +0.13 ns, shift +11.99 / +0.11 ns and capture
+8.41 / +0.11 ns, as in revision B.

Sign-off
--------

From ``make signoff``:

::

  PASS  equiv        6 of 6 items passed, 60 s
  PASS  frozen       13 of 13 items passed, 114 s
  PASS  bench        18 of 18 items passed, 417 s
  PASS  gatesim      24 of 24 items passed, 459 s
  PASS  mutants      2 of 2 items passed, 665 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       12 of 12 items passed, 436 s
  SIGNOFF PASS downhaul_rsw_revb1: 32 passed; not applicable: rebuilt, record

Lines and branches are covered 100%, mutants 28 of 30 and 19 of 20, with the
survivors of revision B (4, 11 and 90).

.. image:: downhaul_rsw_revb1_units.png
   :width: 480

``runs/downhaul_rsw_revb1_units.png`` (``make revb1-unit-pictures``): the three
used spares beside ``u_slice1`` ringed, with their wires in magenta.
