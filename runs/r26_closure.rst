.. ======================================================================
.. r26_closure.rst  Second routed run with the memory test, r26
.. ======================================================================

=====================================================
r26: the memory test's layout misses of r25 closed
=====================================================

Run r26 is the second routed run of release 2.0 (specification section
10.2, the memory built-in self-test). The RTL is r25's (frozen from
``78d8eef``); only the flow changed. Run r25 (``runs/r25_memory_test.rst``)
failed sign-off on setup into a collar's compare register, recovery at
the reset synchronizer and the fanout of one clock buffer, and its own
checks on five input gates without a diode and on the setup of ``rst_n``
and ``test_mode`` in the timing models. This record gives the causes read,
the changes made for each, the trials that judged them before the run, the
run itself, and the two last ECOs on its finished database
(``make eco-final``) with the sign-off that followed.

1. Changes against r25
======================

=====================================  =====================================================
r25 miss                               Change (file)
=====================================  =====================================================
Setup -0.053 ns, bank read data into   Each SRAM's clock branch is timed 0.80 ns ahead of the
the collar's compare register          mean of its registers and also ahead of the earliest
                                       register of its collar (``sram_clock.tcl``). The
                                       collars' registers, on their own clock gate beside the
                                       macro, were 0.2 to 0.5 ns before the mean.
Recovery -0.109 ns, ``rst_n`` to the   In both shift-mode hold rounds (clock-tree stage and
reset synchronizer behind a hold       route-step ECO) the ``func`` recovery bound on
delay cell                             ``rst_n`` is held 0.40 ns (0.15 ns in the ECO)
                                       tighter, and ``reset_delay.tcl`` puts or keeps the
                                       shortest delay cell on that wire that meets removal
                                       and the tighter bound, else the one with the best
                                       worse of the two.
One clock buffer with 16 loads         Tree nets with more than 8 loads are split behind
(limit 8)                              buffers after the tree (``clock_fanout.tcl``); the
                                       route-step trim removes no delay buffer whose loads
                                       would take its input net over 8
                                       (``clock_band_trim.tcl``).
Five input gates without a diode       After legalization, each bare gate gets a diode on a
within 10 um                           free site within 9 um, or in the place of the
                                       nearest movable logic cell, which is legalized
                                       elsewhere with every other cell held
                                       (``input_diodes_fix.tcl``).
View check: setup of ``rst_n`` and     A fault of the check, not of the views: the layout
``test_mode``, model later by up to    side took the first of the paths that
0.90 ns                                ``find_timing_paths`` gives one per path group (a
                                       recovery path) where the model holds the worst (an
                                       SRAM ``A_MEN`` setup path). It now takes the worst of
                                       all (``port_timing.tcl``); ``make check-views`` on
                                       r25 then passed every item.
=====================================  =====================================================

The trials before the run, on r25's databases in a folder of their own
(``t26``, four threads):

* The clock-tree stage from r25's placement: the fanout step split one net
  (``clknet_0_u_llr.g_stage_gate[1].u_gate.gated_clk_split6``, 16 loads
  behind 2 buffers); each SRAM's target moved up to 0.36 ns earlier by
  its collar; the first diode step found no free site near five gates,
  which led to the displacement step, tried on that stage's database:
  five diodes in the place of moved cells, none left bare on a second
  pass.
* The route-step ECO replayed on r25's routed database (``make
  eco-replay``), three times: without a delay cell the removal read
  -0.057 ns; the three delay cells gave removal 0.015, 0.052 and 0.176 ns
  and recovery 0.381, 0.296 and -0.017 ns against the tighter bound.
* The routed check's new fault (``A_BIST_CLK`` of one SRAM moved to a
  leaf net of the register tree) failed the ``sram_clock`` item on r25's
  routed database.

2. The run
==========

Commit ``dfe7a57`` in a clean checkout with an empty build folder,
``make signoff`` with ``--record``, 14 threads, from 16:06 UTC on
2026-12-27. The checkout was brought to ``6c9d9d4`` before the clock-tree
stage (the diode displacement step) and to ``a596643`` during global
routing (the reset delay step's insertion and choice); the commits between
change no file that synthesis, floorplan or placement read. The hand-off
label in that session was still r25; the committed views were written
again with the label r26 (section 5).

* Synthesis, floorplan and placement repeat r25's exactly: the placed
  database has the same checksum (``3_5_place_dp``, ``2cbb8162``).
* Clock tree (675 s): the fanout step split the same net as in the trial;
  SRAM clocks at 2.017 to 2.386 ns against targets 2.006 to 2.412 ns
  (six of seven now set by their collars); five diodes set in the place of
  moved cells; 127 hold buffers; at the end of the stage setup 0.00 ns and
  hold +0.06 ns on the flow's estimate, register clock band 0.709 ns.
* Global route (1,391 s), then the route step (4,890 s): the first
  detailed route ended with no violation. The ECO's trim made five changes
  (band 1.224 ns routed, 0.964 ns after); without a delay cell on ``rst_n``
  removal read -0.098 ns, and the step put ``rst_delay_0`` there and kept
  ``sg13g2_dlygate4sd3_1`` (removal 0.147 ns, recovery 0.027 ns against
  the tighter bound); three diodes displaced cells; 192 cells added.
  After the ECO the flow read setup -0.024 ns and hold +0.043 ns.

3. Sign-off on r26
==================

.. code-block:: text

   FAIL  rebuilt      1 of 11 items passed      (r25's views were committed)
   FAIL  slack        41 of 42 items passed
           fail recovery/func/slow_1p08V_125C: -0.13039 ns (at least 0), rst_n to
                u_reset_sync.stage2_q$_DFF_PN0_/RESET_B; 2 of 3956 endpoints miss
   ERROR faults       14 of 15 items passed
           error routed_clock_late: the command fails without the fault
   PASS  electrical 19 of 19 (clock fanout within 8), clocks 10 of 10 (port skew
         func 0.427 ns at most 0.5), drc, lvs 11 of 11, gatesim 24 of 24, mutants,
         power (97.39 mW), ir (0.150%), and every other check
   SIGNOFF FAIL mummichog_eq (not signed off): 28 passed; failed: slack, rebuilt, faults

Setup at the slow corner now passes; the worst func setup slack that
sign-off reports is the recovery figure. The own checks: ``check-routed``
passed every item but ``clock`` (the new diode step left 0 of 35 gates
bare; SRAM clock lead over the register mean 0.873 to 1.213 ns, window 0
to 1.60 ns), ``make scan-shift`` (5,324 bits), ``reset-xcheck``,
``mbist-netlist`` (8 of 8) and ``make check-views`` (every item) passed.

* **Recovery.** The ECO's choice was judged with the input delay that the
  route step's SDC carries from the clock-tree stage, where the register
  clock mean was about 0.28 ns earlier than on the routed tree that
  sign-off measures; ``sg13g2_dlygate4sd3_1`` (0.743 ns) left -0.130 ns,
  with removal at the fast corner +0.229 ns.
* **Clock band (own check).** 61 register clock pins lay 0.55 ns before
  the mean (bar 0.50 ns): the 29 registers of the ``u_bank_b1`` collar and
  the 32 of one split read-capture gate of the same macro, both behind
  ``clkbuf_leaf_44_clk``. The fault ``routed_clock_late`` runs the whole
  routed check, so it could not run either.

``make drc-extra`` on r26's GDS (before the ECOs of section 4): PASS, the
kit's main and extra decks, 3 of 3 items, 3,866 s.

4. The last ECOs (make eco-final)
=================================

``flow/eco_final.tcl`` runs on the finished database in a session of its
own, routes again only the nets whose pins changed, and ``make eco-final``
then reports and streams the layout again. ``make signoff`` runs it after
``final``; on a database that needs nothing it changes nothing.

* r26e (commit ``603cdd2``): ``rst_delay_0`` took
  ``sg13g2_dlygate4sd2_1`` (0.33 ns shorter at the slow corner and 0.10 ns
  at the fast one by the kit's tables), one filler took the freed site, and
  its two nets were routed again (0 violations).
* r26f (commit ``3683bf2``, on r26e's database): the two clock gates with
  registers over 0.45 ns before the mean (flow extraction, mean 3.176 ns)
  each took two ``sg13g2_buf_2`` in front of their clock pin, each in the
  place of a decap cell with a filler beside it: collar registers from
  2.617 to 2.817 ns, capture registers from 2.630 to 2.830 ns before the
  new wires. Sign-off on r26 gave the paths into those registers at least
  0.99 ns of hold at the fast corner and the paths out of them at least
  4.4 ns of setup at the slow one.

5. Sign-off on r26f
===================

The hand-off views were written from r26f's database (``make handoff``,
label r26) and committed (``d56913d``) before sign-off, so that
``rebuilt`` compares them. Then, in r26f's folder on that commit,
``signoff run signoff/mummichog_eq.toml --record -j 8 --out
build/signoff_full`` (20:24 to 21:21 UTC) and, beside it, the own checks
of ``make signoff`` (``check-routed``, ``scan-shift``, ``reset-xcheck``,
``mbist-netlist``, ``check-views``, ``clock-report``, ``hold-report``).
``clock-report`` was run again once sign-off had written its power
figures, which it reads.

.. code-block:: text

   PASS  rebuilt 11 of 11, electrical 19 of 19, slack 42 of 42, clocks 10 of 10,
         drc 3 of 3, lvs 11 of 11, gatesim 24 of 24, faults 15 of 15, and every other check
           setup/func/slow_1p08V_125C     +0.049727 ns  u_acs_bwd.metric_q[45] to u_acs_bwd.metric_q[10]
           recovery/func/slow_1p08V_125C  +0.1883 ns    rst_n to u_reset_sync.stage2_q/RESET_B
           removal/shift/fast_1p32V_m40C  +0.10391 ns   rst_n to u_reset_sync.stage1_q/RESET_B
           hold/func/fast_1p32V_m40C      +0.075337 ns  scan_in[2] to u_buf.u_bank_a0.compare_q[7]/SCD
           port_skew/func/slow_1p08V_125C 0.42921 ns (at most 0.5)
   N/A   record  19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mummichog_eq: 31 passed; not applicable: frozen, levels, record

The own checks:

.. code-block:: text

   check-routed   CHECK PASSED: utilization 52.2% (57,770 cells), slices, keepout, layers,
                  topmetal2, diodes (35 gates, 0 without a diode within 10 um),
                  clock (mean 3.179 ns, earliest 2.731 ns, skew 0.80 ns, 0 beyond 0.50 ns),
                  sram_clock (14 pins, lead 0.873 to 1.213 ns over the register mean)
   scan-shift     SCAN PASS: 8 chains, 5324 bits compared
   reset-xcheck   RESET PASS: control outputs known for 200 cycles after reset
   mbist-netlist  MBIST PASS: 8 runs, one clean and one with a fault on each macro
   check-views    CHECK PASSED (setup, hold and clock-to-output at three corners,
                  rst_n and test_mode included; LEF; both netlists; scan flag map)
   hold-report    349 delay cells: scan hop 245, BIST interface 67, SRAM interface 1, other 36

``make drc-extra`` on r26f's GDS (20:35 to 21:42 UTC, beside sign-off):
PASS, the kit's main and extra decks, 3 of 3 items, 4,007 s.

Other figures from this sign-off: power 97.40 mW in the workload (clock
tree 14.98 mW, SRAMs 34.37 mW), static IR drop 0.150%, 0 router
violations, wire 4.77 m, clock insertion mean 3.127 ns at the slow
corner.

6. Release bars and memory-test power on r26f
=============================================

In r26f's folder on commit ``0fd1ff0`` (views of label r26 and
``runs/signoff.csv`` from section 5 committed), ``signoff run
signoff/mummichog_eq.toml --release -j 8 --out build/signoff_release``,
22:22 to 23:09 UTC on 2026-12-27:

.. code-block:: text

   PASS  lock 2 of 2, rebuilt 11 of 11, electrical 19 of 19, slack 42 of 42,
         clocks 10 of 10, drc 3 of 3, lvs 11 of 11, gatesim 24 of 24,
         faults 15 of 15, record 21 of 21, and every other check
   SIGNOFF PASS mummichog_eq: 32 passed; not applicable: frozen, levels

``make mbist-power`` on r26f (the power check of
``signoff/mummichog_eq_mbist_power.toml``, the clean memory test run that
opens ``test=mbist_faults``, activity from 449.1 to 102,883 ns): PASS,
63.75 mW, SRAMs 48.57 mW, clock 9.35 mW (r25: 63.92 mW, SRAMs
48.58 mW). The same configuration with ``--only power,ir`` (now the
target's command): static IR drop 0.083% and 0.097% on the two rails
(1.16 mV at most), against 0.150% in the workload.

7. What was not run
===================

* ``make signoff`` from an empty build folder on one commit: r26's
  checkout was brought forward twice during the run and ``make
  eco-final`` ran on two commits. Run r27 (``r27_run.rst``) is that run
  on commit ``0726e7d``.
* The route step's own choice of the ``rst_n`` delay cell still reads the
  clock-tree stage's input delay; ``make eco-final`` corrects it after the
  route step.
