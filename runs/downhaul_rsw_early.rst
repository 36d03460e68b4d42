Early sign-off of the placed top
================================

The early sign-off reads the placed top (``4_place.def``) with the constraints of both
modes at every corner. It ran with slice views given by ``-D slice=...``, so that paths
into and out of the slices were judged: first those of a trial slice placement, and
for the last run those written from the slice's routed database, as in the placement
record.

Cause and fix
-------------

The first run stopped before any check, because the slice had no typical view:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 0 s
           error run: a macro's lib has no entry for typ_1p20V_25C, typical or typical

A typical view was written beside the slow and fast ones and named in the
configuration. The second run failed the port budgets of the scan ports in
functional mode, which the limits do not give:

.. code-block:: text

   FAIL  sdc          21 of 23 items passed, 9 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 7 more: no [[timing.port]] gives input_ns

The configuration now gives them (2.0 ns in and out, on clk_core), as the
constraints set them.

Results
-------

============ ============= ============= ==============
Check        First run     Second run    Third run
============ ============= ============= ==============
lock         PASS          PASS          PASS
sdc          ERROR         FAIL (21/23)  PASS (23/23)
constrained  ERROR         PASS (19/19)  PASS (19/19)
exceptions   ERROR         PASS (3/3)    PASS (3/3)
Verdict      FAIL          FAIL          PARTIAL
============ ============= ============= ==============

.. code-block:: text

   pass reasons: 0 of 21 exceptions have no reason
   pass paths: 0 of 21 exceptions match no path in any mode
   pass crossings/func: every path between clocks is timed or bounded
   figures: timed_endpoints=12215 exceptions=21 excepted_endpoints=276 max_delays_ns=76.448
   SIGNOFF PARTIAL downhaul_rsw (not signed off): 4 passed; not applicable: placement

Not checked
-----------

The early run judges no slack, no placement legality and no clock latency. The slice
views were written outside the slice flow, so the run has to be repeated once that flow
writes its own.
