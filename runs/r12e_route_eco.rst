.. ======================================================================
.. r12e_route_eco.rst  Timing ECO inside the route step
.. ======================================================================

=========================================
r12e: timing ECO inside the route step
=========================================

Run r12e is r12b's global route (``r12_grt_rounds.rst``) routed again by
the flow on 5 threads, with a timing ECO at the end of the route step
(``flow/drt_eco.tcl``). Its route before the ECO equals r12b's: the
detailed router gave the same violation counts in every pass (23,622,
6,441, 6,126, 134, 8, 8, 0, then the same two antenna rounds). Run r12f
repeats the route step with the ECO's extraction moved out of the
router's session (section 5). r13 is a trial of the clock-tree stage,
given in section 6.

1. What r12b left
=================

Sign-off's reading of r12b left slack open:

* Setup -0.067 ns on 3 endpoints of the add-compare-select loop of
  ``u_acs_bwd`` (0.112 ns in all).
* Hold -0.348 ns at the slow corner on SRAM data and address inputs
  (u_buf banks a2, b2, a1 and the centroid store). The SRAMs are clocked
  about 0.85 ns after the registers that launch into them, and their hold
  time is 0.94 ns; the clock-tree stage mended these pins with placement
  parasitics and 0.06 ns in hand, and global route leaves them out of its
  hold round.

2. Routed ECO in a new session
==============================

An ECO that reads the routed database in a new session, as
``flow/eco.tcl`` did (r11, section 5 of its record), was tried again on
r12b with the router's incremental mode (only the changed nets' wires
removed, the others kept, guides from an incremental global route). Two
faults stopped it:

* The router stopped with DRT-1010 (non-orthogonal wire) on stored wires
  that are orthogonal. It misreads a turn whose next point carries a wire
  extension, and the flow's own route writes such points where wires end
  on SRAM pins and ports off the track grid (2,262 nets on r12b).
* With those nets' wires removed as well, the first pass routed every net
  again beside its stored wires: 836,325 violations (214,433 at 30%),
  mostly shorts on Metal3 to Metal5, as on r11. The run was stopped.

``flow/eco.tcl``, ``flow/eco.mk`` and ``make eco`` are therefore removed.

3. ECO inside the route step
============================

``flow/drt_eco.tcl`` is the flow's ``POST_DETAIL_ROUTE_TCL`` (``EQ_DRT_ECO
= 1``, the default from this run). It runs after the detailed route and
its antenna rounds, in the same session, while the router still holds
its own wires. It saves ``5_2_route_pre_eco.odb``, then:

1. extracts the route with the kit's OpenRCX rules, sign-off's cut
   resistances and capacitance scales (slow 1.12, fast 0.88), and reads
   the result back per corner (from r12f, on a saved copy in a process
   of its own, ``flow/eco_extract.tcl``),
2. repairs setup with func held (0.10 ns in hand, buffer removal left
   out, since with extracted parasitics it crashed with signal 11), then
   hold with the test pins free and in shift (0.10 ns in hand),
3. places the new and resized cells with every other cell locked,
4. removes the wires of every net whose pins changed or moved, and gives
   the changed nets guides by an incremental global route,
5. routes again: nets that keep their wires are left alone in the
   router's first passes, then antennas are repaired as in the flow,
6. extracts again and reports.

Its reading of the route before the ECO, which is r12b's route, equals
sign-off's reading of r12b to the last digit printed (-0.067, -0.348 and
-0.112 ns). The ECO on r12e:

.. code-block:: text

   setup repair   11 cells resized, 5 buffers (15 endpoints)
   hold repair    127 buffers (282 endpoints within 0.10 ns), 1 in shift
   placement      239 cells placed, largest move 48.8 um
   route          1,141 nets touched, 655 wires removed
                  violations by pass: 4,493  626  507  16  9  9  0
   antennas       1 net; 34  6  1  0
   time           2,938 s (5 threads)

The step's own reading before and after (slow and fast corners, func):

=====================  ============  ============
Item                   Before        After
=====================  ============  ============
Worst setup slack      -0.067 ns     +0.085 ns
Worst hold slack       -0.348 ns     +0.087 ns
Total negative slack   -0.112 ns     0.000 ns
=====================  ============  ============

4. Sign-off of r12e
===================

``signoff run`` on r12e's final database (``-j 8 --record``) passed 27
checks, slack among them (42 of 42 items):

.. code-block:: text

   func setup  +0.085 slow   +1.866 typ   +2.687 fast  ns
   hold        +0.169 slow   +0.113 typ   +0.087 fast  ns (func and shift)
   shift setup +24.08 slow ns
   FAIL routing  Min_Area Metal2 8,274, Metal3 974, Metal4 302;
                 Metal_Spacing Metal2 11; NS_Metal Metal2 1
   FAIL drc      M2.a 3, M2.b 7 (main decks); LVS 11 of 11

The router had ended with 0 violations. Sign-off notes that no wire has a
patch: ``extract_parasitics`` drops the router's patch wires from the
database that it works on, and the step extracted the database in the
router's session, before the ECO and at its end. From r12f the
extraction runs on a saved copy in a process of its own
(``flow/eco_extract.tcl``), and the step reads the SPEF that it writes.
r12e's figures went into ``runs/signoff.csv`` by ``--record`` and were
replaced by r12f's; r12e is not adopted.

5. Run r12f
===========

r12f restarts the route step from r12b's global route with the
extraction in a process of its own, on 10 threads. Its detailed route,
antenna rounds and ECO gave the same counts as r12e's (the ECO: 11 cells
resized, 5 setup and 128 hold buffers, 1,141 nets touched; its route
4,493 violations in the first pass, 0 after six). The step's own reading
was again -0.067 / -0.348 ns before and +0.085 / +0.087 ns after; the
step took 1,774 s.

``signoff run signoff/mummichog_eq.toml -j 8 --record`` on its final
database:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed   (main decks; extra rules not run)
   PASS  lvs          11 of 11 items passed
   figures: power_mw=97.102 setup_slack_ns=0.084682 hold_slack_ns=0.087323
            cell_area_um2=8.6829e+05 wire_length_um=4.7165e+06
   SIGNOFF PASS mummichog_eq: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

Worst slack by mode and corner (ns):

=======  ===========  ===========  ===========
Check    slow         typical      fast
=======  ===========  ===========  ===========
setup    +0.085       +1.866       +2.687
hold     +0.169       +0.113       +0.087
=======  ===========  ===========  ===========

Shift setup is +24.08 ns at the slow corner, and shift hold equals func
hold. IR drop is 0.127% on VDD and VSS. The project's own checks on the
same database: utilization 53.2%, slices 0.00 um, keep-out, layers and
TopMetal2 pass; the clock band fails as before (54 pins beyond 0.50 ns);
the scan shift through all 8 chains (5,085 bits) and the four-state reset
check pass.

6. Trial r13: hold at the SRAM inputs on the clock tree
=======================================================

r13 restarts from r10's placement with a hold round of its own for the
SRAM inputs in the clock-tree stage (``EQ_CTS_SRAM_HOLD_MARGIN = 0.45``,
every other endpoint set aside by a hold false path during the round),
and without the route-step ECO. The round added 381 hold buffers (493
endpoints), and the stage ended at -1.09 ns setup (TNS -5.70 ns) with
placement parasitics, against 0.00 ns for r12a's tree. Global route
repaired it to +0.01 ns setup and -0.13 ns hold.

Sign-off's timing reading of its final database (``--only
slack,clocks,electrical``):

.. code-block:: text

   setup  func slow  -0.203 ns  3 endpoints (u_buf capture registers to u_bmu_bwd.bm_q)
   hold   func slow  -0.053 ns  1 endpoint (scan_in[6] to a scan data input); typ -0.064, fast -0.057
   clocks port_skew shift slow 1.297 ns (limit 1.2), 4 of 3,887 port registers
   electrical        pass

The SRAM inputs met hold, but setup and the port skew in shift got worse,
so r13 is not adopted; the round stays off by default.
