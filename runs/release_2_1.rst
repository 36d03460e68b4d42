Release 2.1 against release 2.0
===============================

Revision B1 of both levels (``runs/rsw_slice_revb1``, ``runs/downhaul_rsw_revb1``)
against revision B (``runs/rsw_slice_revb``, ``runs/downhaul_rsw_revb``). Cells are
counted by kind from each final DEF as in ``runs/release_2_0``, and the other
figures are sign-off's, from the runs recorded in ``runs/signoff.csv``:
``rsw_slice_revb`` and ``downhaul_rsw_revb`` of release 2.0, and ``rsw_slice_revb1``
and ``downhaul_rsw_revb1`` of release 2.1 in the work tree (commit d053789's flow).

.. include:: release_2_1_table.rst

What changed
------------

* Every cell count and area is equal: the change adds, removes, resizes and moves
  no cell. The slice uses 14 of its 325 spare gates and flip-flops, the top 3 of
  its 611, and the spare counts above include them.
* Worst slack is equal within 0.1 ps in every mode and corner at both levels. The
  changed paths lost 2.1 ns of setup in the slice and 0.45 ns at the top, and gained
  hold (``runs/rsw_slice_revb1``, ``runs/downhaul_rsw_revb1``).
* Power rose by 0.01 mW in the slice and 0.05 mW at the top on the workload (typical
  corner), from the new wires.
* Sign-off's ``clk_core`` skew of the slice moved from 0.133 to 0.132 ns, since the
  clock tree is held and only the coupling of nearby wires changed.

Own checks
----------

``make own-checks-revb1`` gave revision B's figures on revision B1's layouts:
insertion and skew 1.598 / 0.130 ns (slice) and 2.644 / 0.236 ns (hierarchy), hold
buffers 0.85% and 3.40%, flat timing func +0.497 / +0.133 ns, shift +11.807 /
+0.133 ns and capture +8.225 / +0.133 ns (setup / hold), scan shift 192 and 960
bits with none wrong, scan capture of 4,190 and 19,014 flops with none wrong, and
unknown control outputs none. The spare check listed the 14 and 3 rewired cells and
found none half-connected. The reach of the whole free groups is no longer met
(441 um in the slice, 441 um at the top), which a metal-only change does not need.
