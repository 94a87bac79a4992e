.. ======================================================================
.. r29_run.rst  Run r29: make signoff from an empty build folder
.. ======================================================================

=========================================================
Run r29: make signoff from an empty build folder
=========================================================

Run r29 is ``make signoff SIGNOFF_CONFIG="signoff/mummichog_eq.toml
--record"`` in a clean checkout of commit ``40700a6`` with an empty build
folder, on 14 threads, from 03:03 to 05:35 UTC on 2026-12-29. Commit
``0eeafb6``, which changes only the ``mbist`` bench case and the
documents, was pulled into the checkout during placement, before
sign-off read the bench. No RTL, constraint or flow file differs from
run r28's final scripts (``make eco-final`` with the slice and antenna
steps of ``119ba30`` and ``ad402d3``).

It shows two things: that a run from an empty folder on the present
scripts gives r28's layout, and that sign-off passes with the bench case
that resets the block at a read and at a write of a memory test run and
then runs the test again (verification plan, section 4.1), whose runs
sign-off's gate-level check repeats on both netlists.

1. The run
==========

* Placement, clock tree, global route and route step as in r28. The
  ``3_5_place_dp`` database's sha1 begins ``b5770fab``; r28's record gives
  ``ebb666cb`` for the same stage. Why the two databases differ in bytes was
  not looked into; every later figure below equals r28's.
* Route step: 0 router violations, 0 antenna violations after its decap
  pass (9,537 ``sg13g2_decap_4``, 91,233 ``sg13g2_decap_8``), worst slack
  +0.063 ns setup and +0.076 ns hold on its own extraction, as in r28.
* ``make eco-final``: one slice register moved back (``metric_q[55]``),
  six clock buffers, one setup buffer (``eco_final_setupbuf_0`` after
  ``_112745_``, the path into ``u_acs_bwd.metric_q[15]`` read at -0.060 ns),
  the same changes as r28's final stage made again from its routed
  database.
* Hand-off views: equal to the committed views of r28 (sign-off's
  ``rebuilt`` 11 of 11).

2. Sign-off and the own checks
==============================

``make signoff`` exited 0.

.. code-block:: text

   SIGNOFF PASS mummichog_eq: 31 passed; not applicable: frozen, levels, record
   PASS  rebuilt 11 of 11, bench 15 of 15, slack 42 of 42, electrical 19 of 19,
         gatesim 24 of 24, mutants 2 of 2, drc 3 of 3, faults 16 of 16
   N/A   record  19 figures were written to runs/signoff.csv, not compared
   PASS  slices     1056 registers, worst offset 0.00 um in x and 0.00 um in y (limits 5.0 um, 2 rows)
   PASS  clock      5213 register clock pins, insertion mean 3.196 ns, skew 0.754 ns
   PASS  sram_clock 14 pins, lead 0.730 to 1.187 ns over the register mean
   SCAN PASS: 8 chains, 5350 bits compared
   RESET PASS: control outputs known for 200 cycles after reset
   SRAM-RESET PASS: no SRAM input pin reached from rst_n through a clear or set
   MBIST PASS: 8 runs, one clean and one with a fault on each macro
   CHECK PASSED (check-routed, check-views)
   HOLD-REPAIR total 534 cells

The 19 figures that ``--record`` wrote to ``runs/signoff.csv`` are the
committed ones, digit for digit: setup +0.06284 ns, hold +0.078754 ns,
power 98.2497 mW, cell area 878,278 um2, 11,784 cycles of a memory test
run. The ``mbist`` bench run now completes 11 memory test runs (9 before).

3. Not done
===========

* ``make drc-extra`` and ``make mbist-power`` were not run on r29.
* No layout picture was made of r29; its figures equal r28's, whose picture
  is ``layout_r28.png``.
* The release run of release 2.0 (``signoff run --release``) was not made.
