.. ======================================================================
.. r12_grt_rounds.rst  Trunk repeaters and repair at global route in rounds
.. ======================================================================

==================================================================
r12: clock trunk repeaters and repair at global route in rounds
==================================================================

All r12 runs restart from r10's placement (as r11 did), on 5 threads, each
in a build folder of its own. r12b is the result that the README reports;
its scripts are the defaults of the commit that lands it, so that ``make
signoff`` from an empty build folder takes the same path.

1. What r11 showed
==================

Sign-off's reading of r11 (``r11_clock_leaves.rst``) and the databases of
its stages gave three causes:

* Hold (-0.485 ns): the capture clock of ``u_bmu_fwd.centroids[330]``
  came through a level-4 net of its word gate that carried 543 fF to three
  far leaf buffers; the last of them added 0.87 ns.
* Setup (-0.639 ns, SRAM read data of the centroid store to
  ``u_bmu_fwd.centroids``): read with sign-off's per-corner parasitics on
  the stage's own global routes (``5_1_grt.odb``), the path was at
  -0.05 ns, with one ``buf_2`` driving 256 fF; routed, that net carried
  422 fF. The nets detour round the keep-out, which blocks Metal1 to
  Metal5.
* Electrical (``fanout4596/X`` 719 fF): the same reading of
  ``5_1_grt.odb`` gave it 627 fF. The flow's only electrical repair comes
  before its incremental routes, which lengthened the net afterwards.
* The stage's hold reading on ``5_1_grt.odb``: 410 endpoints under 0 ns
  (154 registers, worst -1.00 ns; 256 SRAM inputs). Hold had been
  repaired on the clock tree only, with placement parasitics.

2. Changes
==========

* Clock tree (``cts_repair.tcl``): the second part of
  ``flow/clock_leaves.tcl`` is on. Each leaf buffer more than 250 um from
  the tree buffer that drives it gets a repeater half way: 206 repeaters,
  besides the 384 leaf buffers (r12a's tree, used by r12b, r12c and r12d
  alike). Setup repair, then 419 hold buffers; the stage ends at 0.00 ns
  setup and +0.06 ns hold (placement parasitics).
* Global route (``flow/grt_repair.tcl``, which replaces
  ``grt_setup_only.tcl``): the flow's timing helper now runs four rounds,
  each followed by an incremental route and a new reading of the routes:
  setup as before; electrical repair again; setup again with
  ``EQ_GRT_SETUP_MARGIN`` in hand; then hold. The SRAM inputs are left out
  of the hold round by a false path that exists only during that round and
  is removed before the stage writes its SDC; sign-off times them from the
  committed SDC.

3. Runs
=======

=====  ===============================================  ==========================================
Run    Settings                                         Outcome
=====  ===============================================  ==========================================
r12a   margin 0.25; hold round with the SRAM input      stopped by hand in the hold round (90
       nets set dont_touch                              iterations in 15 minutes, at SRAM inputs)
r12b   margin 0.40; hold round with the SRAM input      global route stopped (GRT-0232, congestion)
       nets set dont_touch                              after 20 hold iterations
r12a   margin 0.25; SRAM inputs out of the hold round   global route ended at -0.758 ns; stopped by
       (false path during the round)                    hand in detailed route
r12b   margin 0.40; SRAM inputs out of the hold round   routed: 0 DRC, 2 antenna rounds; **reported**
       (false path during the round)
r12c   as r12b, with ``EQ_SRAM_CLOCK_LEAD = 0.25``      routed; worse than r12b (table below)
r12d   as r12c, with ``EQ_GRT_FINAL = 1``               routed; setup worse than r12b (below)
=====  ===============================================  ==========================================

dont_touch on the nets into the SRAM inputs did not keep the hold round
away from them: repair delayed the same paths further up, and its buffers
overflowed the incremental route as in r10. The false path on the SRAM
input pins did (1,982 pins; 491 hold endpoints became 218).

r12b's global route: the first setup round found 348 endpoints; the
electrical round found 20 slew and 3 load misses; the second setup round
(0.40 ns in hand) found 449 endpoints and upsized 489 cells; the hold
round inserted 73 buffers and ended at +0.061 ns on the registers. The
stage's own reading then went from +0.04 ns to -0.216 ns through the
flow's incremental route and antenna step (110 jumpers, 226 diodes). The
stage took 33 minutes, detailed route and two antenna rounds 1 h 54 min.

r12c takes up to 6 delay buffers off the clock of the centroid SRAM
(``flow/sram_clock.tcl``, off by default): the builder's chain put its
A_CLK 0.30 ns (r11, extracted) to 0.49 ns (r12b, global route) after the
registers that capture its read data. Three buffers came off (A_CLK from
2.950 to 2.651 ns against a capture mean of 2.907 ns, placement
parasitics). Its global route ended at -0.376 ns after the antenna step:
one net to ``u_bmu_fwd.bm_q[20]`` that spans 700 um was rerouted round
the congested band above the keep-out to 0.546 pF, after every repair
round had passed. r12d adds a last repair round after the antenna step
(``flow/grt_final.tcl``) and ``-critical_nets_percentage 10`` for the
global router; its global route ended at +0.11 ns setup. Sign-off's
reading of r12d (``--only slack,clocks,electrical``): setup -0.370 ns on
3 endpoints of the same ``u_acs_bwd`` loop, hold -0.362 ns slow / -0.169 ns
fast on 24 SRAM inputs, electrical and clocks pass. The last round mended
the net that r12c left over its load limit, but not the loop.

4. Sign-off of r12b
===================

``signoff run signoff/mummichog_eq.toml`` on r12b's final database (every
check; the kit's main DRC decks, see ``r11_clock_leaves.rst`` section 6).
r12c was read with ``--only slack,clocks,electrical``.

=========================  =================  =================  =================
Figure                     r11                r12b               r12c
=========================  =================  =================  =================
setup, func, slow          -0.639 ns (35)     -0.067 ns (3)      -0.384 ns (5)
hold, func, slow           -0.485 ns          -0.348 ns (16)     -0.360 ns (22)
hold, func, fast           -0.373 ns          -0.141 ns (27)     -0.137 ns (26)
worst hold endpoints       centroid SCD pins  SRAM A_DIN/A_ADDR  SRAM A_DIN/A_ADDR
electrical                 1 net over         pass               1 net over
                                                                 (``_153589_/Y``
                                                                 636 fF)
clock-pin slew, typical    145.8 ps           129.5 ps           pass
DRC (main decks), LVS      0 markers, pass    0 markers, pass    not run
routed cells               56,598             57,144             57,041
utilization                52.7%              53.1%              53.0%
power, workload, typical   95.97 mW           97.04 mW           not run
IR drop VDD / VSS          0.15% / 0.17%      0.127% / 0.127%    not run
own clock band (0.5 ns)    54 pins beyond     54 pins beyond     47 pins beyond
insertion, slow            2.528-3.825 ns     2.509-3.991 ns     2.441-3.918 ns
=========================  =================  =================  =================

The run that the README reports (``signoff run
signoff/mummichog_eq.toml -j 8 --record``, on r12b's database in
``build/flow``) ended:

.. code-block:: text

   OPEN  slack        35 of 42 items passed
   PASS  drc          3 of 3 items passed, 1424 s
   PASS  lvs          11 of 11 items passed, 1396 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mummichog_eq (not signed off): 28 passed; open: slack;
     not applicable: frozen, rebuilt, levels, faults, record

Counts in brackets are failing endpoints. Every hold miss of r12b is an
SRAM data or address input (u_buf banks a2, b2, a1 and the centroid
store): the global-route hold round leaves them out, and the 0.06 ns that
the clock-tree stage keeps in hand with placement parasitics does not
survive extraction. Its three setup misses are in the add-compare-select
loop of ``u_acs_bwd`` (``metric_q[37]`` to ``metric_q[12]``), which r11
met; r12c misses the same loop by more, so the loop's slack varies by
some 0.3 ns from one routing to the next.

5. Next
=======

* Hold at the SRAM inputs: give them more in hand where they are repaired
  (a second hold round on the clock tree held to the SRAM inputs with
  about 0.4 ns margin, by a false path on every other endpoint for that
  round), so that global route needs no hold buffers at the macros.
* Setup: the ``u_acs_bwd`` metric loop, which r12b meets within 0.067 ns
  and r12c and r12d miss by 0.38 ns: read its routed paths in r12c and
  r12d against r12b's before the next run.
* The clock band: the word-gated centroid registers still see 3.9 to
  4.0 ns of insertion behind the far leaf buffers.
