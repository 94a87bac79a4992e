.. ======================================================================
.. r27_run.rst  Run r27: the flow from an empty build folder on one commit
.. ======================================================================

======================================================
Run r27: release 2.0's flow from an empty build folder
======================================================

Run r26 (``r26_closure.rst``) was signed off, but its checkout was brought
forward twice during the run and ``make eco-final`` ran on it twice, on
two commits. Release 2.0 asks for ``make signoff`` from an empty build
folder on one commit. Run r27 is that run on commit ``0726e7d``, whose
scripts are those of r26f's last commit (``3683bf2``) with the hand-off
label r27. RTL, constraints and outline are r26's.

1. The run
==========

Commit ``0726e7d`` in a clean checkout with an empty build folder,
``make signoff SIGNOFF_CONFIG="signoff/mummichog_eq.toml --record"`` on
14 threads, from 22:22 UTC on 2026-12-27; GDS at 01:22, sign-off from
01:35.

* Synthesis, floorplan and placement repeat r25's and r26's: the placed
  database has the same checksum (``3_5_place_dp``, ``2cbb8162``), as
  has the global placement (``3_3_place_gp``, ``bf1a7409``).
* Clock tree (22:44 to 22:59): the same fanout split and the same five
  diodes in the place of moved cells as r26. The reset delay step, which
  r26 ran here from an older script, found removal at the reset
  synchronizer -0.020 ns without a delay cell and put ``rst_delay_0``
  (``sg13g2_dlygate4sd1_1``) in front of it. From here on the layout
  differs from r26's.
* Global route to 23:24, route step to 00:50 (first detailed route to
  00:08, 0 violations; the ECO 2,500 s). The band trim made four changes
  (mean 3.192 ns, arrivals -0.550 to +0.366 ns about it); setup repair
  on the ECO's estimate reached +0.023 ns (four cells sized up); 145 hold
  buffers; the reset delay step kept ``sg13g2_dlygate4sd2_1`` (removal
  0.053 ns, recovery 0.259 ns against the tighter bound), so the route
  step's own choice was right here. After the ECO's route (0 violations)
  the flow read setup -0.077 ns and hold +0.066 ns.
* ``make eco-final`` (to 01:13): no delay cell to change; the same two
  clock gates as in r26f (the ``u_bank_b1`` collar, 29 registers, and
  one split capture gate of the same macro, 32) each took two
  ``sg13g2_buf_2``; 0 router violations.

2. Sign-off on r27
==================

.. code-block:: text

   FAIL  rebuilt      0 of 11 items passed      (r26's views were committed)
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.076516 ns (at least 0),
                u_acs_bwd.metric_q[37] to u_acs_bwd.metric_q[11]; 1 of 12049 endpoints miss
   PASS  electrical 19 of 19, clocks 10 of 10, drc 3 of 3, lvs 11 of 11,
         gatesim 24 of 24, power, ir, routing, and every other check

The miss is one path of the backward add-compare-select loop. Its last
gate, ``_111635_`` (``sg13g2_nand2b_1``), drove the 143 fF wire to the
register alone: 1.24 ns, slew 1.33 ns at D, which raised the register's
setup time to 0.64 ns. The route step's setup repair had met the path on
its estimate (+0.023 ns); the routed wire was longer. The flow's own
extraction at the end of the route step read -0.077 ns, within 1 ps of
sign-off's.

3. The fix: setup in make eco-final
===================================

``flow/eco_final.tcl`` now also extracts the layout as the route step's
ECO does (the kit's OpenRCX rules, sign-off's cut resistances, wire
capacitance scaled by 1.12 and 0.88), and gives every endpoint under
0.01 ns of setup slack a ``sg13g2_buf_2`` after the longest stage of its
worst path that a gate of drive 1 drives (at least 0.25 ns, wire
included), in the place of the nearest decap cell; the net's loads move
to the buffer. Trials on r27's database:

* With a margin of 0.05 ns the step also took ``metric_q[15]``
  (+0.018 ns), whose longest stage was a ``sg13g2_buf_2`` (``fanout4750``,
  eight loads). A second buffer there adds a stage for little gain, so
  drive 1 alone is taken and the margin is 0.01 ns; that run was stopped
  before its route.
* The first trial crashed (signal 11) when it read a second path after
  timing queries on the first; the paths are now read before any other
  query.

4. Run r27e
===========

Run r27e is r27's database after ``make eco-final`` with the setup step,
as ``make signoff`` on commit ``3ddd6fa`` would make it: r27's build
folder was copied, ``6_1_fill`` and ``6_report`` were run again from
r27's routed database (``5_route.odb``, unchanged) to restore the layout
before r27's ``make eco-final``, and ``make eco-final`` ran with the new
script (02:13 to 02:49 UTC on 2026-12-28). Every stage before it is r27's,
made by scripts whose content the later commits leave as they were.

* The rst_n delay cell: nothing to change. The two clock gates took their
  buffers as in r27.
* Setup: its extraction read -0.077 ns at ``u_acs_bwd.metric_q[11]``,
  the only endpoint under 0.01 ns; ``eco_final_setupbuf_0``
  (``sg13g2_buf_2``, 2.4 um from ``_111635_``) now drives that wire.
* Route of the seven changed nets: 27 violations after the first pass,
  0 after the fourth.

Then, in r27e's folder, ``make handoff`` (label r27e; the views were
committed in ``e4e8d50``), ``signoff run signoff/mummichog_eq.toml
--record -j 8`` (from 02:50 UTC, r26's views still committed in that
checkout) and the own checks of ``make signoff``.

5. Sign-off on r27e
===================

``signoff run signoff/mummichog_eq.toml --record -j 8 --out
build/signoff_full``, 02:50 to 03:34 UTC:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed     (the views were not yet written)
   PASS  electrical 19 of 19, slack 42 of 42, clocks 10 of 10, drc 3 of 3,
         lvs 11 of 11, gatesim 24 of 24, faults 15 of 15, and every other check
           setup/func/slow_1p08V_125C     +0.018014 ns  u_acs_bwd.metric_q[37] to u_acs_bwd.metric_q[15]
           recovery/func/slow_1p08V_125C  +0.31586 ns   rst_n to u_reset_sync.stage2_q/RESET_B
           removal/shift/fast_1p32V_m40C  +0.078713 ns  rst_n to u_reset_sync.stage1_q/RESET_B
           hold/func/fast_1p32V_m40C      +0.081078 ns  u_buf.g_capture[1].g_macro[0].part_q[40] to
                                                        u_buf.g_capture[0].g_macro[0].part_q[42]/SCD
           port_skew/func/slow_1p08V_125C 0.41269 ns (at most 0.5)
   N/A   record  19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mummichog_eq (not signed off): 30 passed; failed: rebuilt

That run began before ``make handoff`` had written r27e's views (both
started at 02:50), so ``rebuilt`` found no file. With the views committed
(``e4e8d50``), ``signoff run signoff/mummichog_eq.toml --only rebuilt``
on r27e: PASS, 11 of 11 (SIGNOFF PARTIAL, as for any ``--only`` run).
Then, on commit ``68fbf9c`` (r27e's views and ``runs/signoff.csv``
committed), ``signoff run signoff/mummichog_eq.toml --release -j 8
--out build/signoff_release`` on r27e, 03:36 to 04:17 UTC: SIGNOFF PASS,
32 checks passed (``rebuilt`` 11 of 11, ``record`` compared with the
committed figures, ``faults`` 15 of 15; not applicable: ``frozen``,
``levels``).

``metric_q[11]``, r27's miss, now has more slack than ``metric_q[15]``
(+0.018 ns, the same start register and the same ``fanout4750`` stage),
which the step left alone by its margin.

The own checks, run in r27e's folder beside sign-off:

.. code-block:: text

   check-routed   CHECK PASSED: utilization 52.2% (57,775 cells), slices, keepout, layers,
                  topmetal2, diodes (35 gates, 0 without a diode within 10 um),
                  clock (mean 3.116 ns, earliest 2.684 ns, skew 0.772 ns, 0 beyond 0.50 ns),
                  sram_clock (14 pins, lead 0.828 to 1.176 ns over the register mean)
   scan-shift     SCAN PASS: 8 chains, 5324 bits compared
   reset-xcheck   RESET PASS: control outputs known for 200 cycles after reset
   mbist-netlist  MBIST PASS: 8 runs, one clean and one with a fault on each macro
   check-views    CHECK PASSED (setup, hold and clock-to-output at three corners within
                  0.9 ps; LEF; both netlists, 158,817 and 57,782 instances; scan flag map)
   clock-report   tree 14.77 mW of 97.42 mW (15.2%)
   hold-report    360 delay cells: scan hop 262, BIST interface 65, SRAM interface 0, other 33

Other figures from this sign-off: power 97.42 mW in the workload (clock
14.98 mW, SRAMs 34.37 mW), static IR drop 0.132% (VDD) and 0.107% (VSS),
0 router violations, wire 4.77 m, clock insertion mean 3.061 ns at the
slow corner. r27 itself: cells 57,774, setup -0.0765 ns, hold +0.079 ns,
power 97.42 mW, every own check passed (``check-routed`` with skew
0.772 ns, ``scan-shift``, ``reset-xcheck``, ``mbist-netlist``,
``check-views``; 360 hold delay cells).

6. What was not run
===================

* ``make signoff`` from an empty build folder on the commit that carries
  r27e's views and figures. r27e is r27's routed database with the new
  ``make eco-final``; the scripts of every stage before it are the same
  in content at ``0726e7d`` and at the current commit, and r27 repeated
  r26's placed database exactly, but a whole run on one commit is what
  shows that the layout, views and figures come back.
* ``make drc-extra`` and ``make mbist-power`` on r27e.
* The setup step's margin (0.01 ns) leaves ``metric_q[15]`` at
  +0.018 ns; a buffer after its ``sg13g2_buf_2`` stage was not tried to
  the end (section 3).
