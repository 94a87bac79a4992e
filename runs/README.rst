.. ======================================================================
.. README.rst  Table of Mummichog-EQ flow and sign-off runs
.. ======================================================================

==============================
Mummichog-EQ runs
==============================

1. Run table
============

Every flow run of the block is listed below. Slack is the worst func setup
slack at the slow corner with 5% OCV and 260 ps uncertainty. Hold is read
with ideal clocks, before any hold repair. Area is the standard-cell area
without fill, tap and decap.

=====  =====  ===========  ===========  ========  ========  ========  =====  ==========  ========
Run    BM_W   Stage        Cells        WNS (ns)  TNS (ns)  Hold      Over-  DRC         Area
                                                            (ns)      flow               (um2)
=====  =====  ===========  ===========  ========  ========  ========  =====  ==========  ========
r01    7      placement    58,842       -0.105    -0.685    -0.163    n/a    not run     n/a
r02    6      placement    n/a          -0.858    n/a       n/a       n/a    not run     n/a
r03    6      placement    52,106       -0.116    -0.121    -0.322    2,688  not run     767,043
r04    6      placement    52,092       -0.235    -0.320    -0.298    n/a    not run     766,609
r05    6      global       54,415       -0.06     -0.10     +0.060    6,063  not run     858,111
              route
r06    6      global       54,512       0.000     0.000     +0.060    3,842  not run     859,162
              route
r07    6      placement    51,909       -0.027    -0.027    n/a       n/a    not run     n/a
r08    6      placement    n/a          +0.015    0.000     -0.330    n/a    not run     775,132
r09    6      global       55,561       +0.004    0.000     +0.065    8,995  not run     828,682
              route
r10    6      global       55,940       +0.003    0.000     +0.055    0      not run     834,929
              route
r10    6      routed,      55,971       -0.621    -29.495   -0.411    0      not ended   835,098
              extracted
r11    6      routed,      56,598       -0.639    -5.124    -0.485    0      0           850,137
              extracted
r12b   6      routed,      57,144       -0.067    -0.112    -0.348    0      0           864,542
              extracted
r12c   6      routed,      57,041       -0.384    -0.778    -0.360    0      not run     861,550
              extracted
r12d   6      routed,      n/a          -0.370    -0.577    -0.362    0      not run     n/a
              extracted
r12e   6      routed,      57,373       +0.085    0.000     +0.087    0      10          868,290
              extracted
r12f   6      routed,      57,373       +0.085    0.000     +0.087    0      0           868,290
              extracted
r13    6      routed,      n/a          -0.203    -0.428    -0.064    0      not run     n/a
              extracted
r14    6      global       n/a          -0.49     n/a       -0.42     n/a    not run     n/a
              route
r14u   6      global       n/a          -1.36     n/a       -0.04     0      not run     n/a
              route
r16    6      routed,      57,124       +0.038    0.000     +0.093    0      not run     865,674
              extracted
r16b   6      route step   n/a          -0.182    -0.182    -0.741    0      not run     n/a
              stopped
r18    6      routed,      57,135       +0.034    0.000     +0.099    0      0           860,711
              extracted
r18e   6      routed,      57,129       +0.123    0.000     +0.098    0      0           860,604
              extracted
r19    6      routed,      57,129       +0.123    0.000     +0.098    0      0           860,604
              extracted
r21    6      routed,      57,007       -1.230    -19.932   +0.099    0      not run     857,747
              extracted
r22e   6      routed,      56,000       +0.195    0.000     +0.084    0      not run     836,364
              extracted
r23    6      routed,      56,235       +0.113    0.000     +0.099    0      0           840,895
              extracted
r24    6      routed,      56,227       +0.113    0.000     +0.092    0      0           840,760
              extracted
r25    6      routed,      57,856       -0.053    -0.053    +0.074    0      0           875,949
              extracted
r26    6      routed,      57,766       +0.050    0.000     +0.074    0      0           873,962
              extracted
r26f   6      routed,      57,770       +0.050    0.000     +0.075    0      0           873,996
              extracted
r27    6      routed,      57,774       -0.077    -0.077    +0.079    0      0           873,699
              extracted
r27e   6      routed,      57,775       +0.018    0.000     +0.079    0      0           873,708
              extracted
r28    6      routed,      58,128       +0.063    0.000     +0.079    0      0           878,278
              extracted
r29    6      routed,      58,128       +0.063    0.000     +0.079    0      0           878,278
              extracted
=====  =====  ===========  ===========  ========  ========  ========  =====  ==========  ========

For r05 and r06 the cells, slack and area are those of the repaired clock
tree with placement parasitics, and hold is read after hold repair with
propagated clocks. Their overflow is the count after 10 of the global
router's 30 extra iterations (r05 was stopped after 14).

Run r07 is a placement of the RTL with eight sample copies per branch-metric
unit (commit ``ddb2f2d``), made on 3 threads in a build folder of its own.
Its worst path starts at a capture register of the SRAM read data and ends
at a backward branch-metric register.

Run r08 is the placement that ``make ci`` made in a clean clone of commit
``14f8e7b`` (16 minutes for the whole CI run), read with ``make
placed-timing``. Its placed-design check passed every item at 52.0%
utilization, with chains of 618 or 619 registers.

For r09 and r10 the cells and area are those of the database after the
clock tree (r09) and after global route with its repair (r10). Slack is
read on the clock-tree database with placement parasitics, except r10's
setup, which is the flow's figure at global route. Hold is the worst of
both modes and corners after the clock-tree stage's repair. The overflow of
r09 is the count after 5 extra iterations (the run was stopped in the
sixth). The trials of r10 that did not converge are given in its record.
In r10 the cells and the 951,104 um2 of macros fill 52.2% of the
3,419,582 um2 core after global route.

The rows "routed, extracted" are sign-off's reading of the final
database (``signoff run --only timing``): slack with extracted parasitics,
and hold after all repair, worst of both modes and corners. Their cells
and area are those of the project's routed check. The DRC of r10 had not
ended when its row was written; r11 and r12b were judged with the kit's
main decks. Run r11 restarts from r10's placement with commit ``43c7cd2``
(record ``r11_clock_leaves.rst``); the r12 runs restart from the same
placement (record ``r12_grt_rounds.rst``). Run r12e is r12b's global
route routed again with the timing ECO at the end of the route step, r12f
the same with the ECO's extraction in a process of its own, and r13 a
trial of the clock-tree stage (record ``r12e_route_eco.rst``); r12f is the
run that the README reports. The DRC of r12e counts the main decks'
markers (3 M2.a, 7 M2.b) left by its lost patch wires. For the r12 and r13 rows TNS is
sign-off's total of the failing setup endpoints.

Runs r14 and r14u are placements on the fixed outline whose stages after
the clock tree were previews (record ``r14_clock_tree.rst``). Their rows
give the flow's figures at the end of global route: r14's stage stopped
with GRT-0116 after its hold round, and r14u's setup figure is a global-
route estimate on one long net that the route did not keep. Run r16 is the
first run from an empty build folder (commit ``be72b3b``); its row gives
the route-step ECO's closing extraction, and sign-off passed its slack
(42 of 42) but failed electrical on two nets. Run r16b repeats r16's route
step with the electrical repair and the second diode pass in the ECO; its
row gives the ECO's reading before repair, and the step stopped in the
ECO's placement check (DPL-0033). Run r16c repeats it with the placement
fix (record ``r16_closure.rst``). Run r17, from an empty build folder, was
stopped in its tree stage after its pin placement differed from r16's.

Run r18 is commit ``e1648cb`` from an empty build folder (pins placed by
script, output buffers beside their pins, the centroid store's SRAM
branch round the keep-out); its row is sign-off's reading, which passed
every check but electrical (two nets). Run r18r repeated its stages up to
global placement from an empty folder and gave the same database at every
stage. Run r18e repeats r18's route step with the ECO of ``3a72349``
and passed sign-off (SIGNOFF PASS, 31 checks; record ``r18_closure.rst``).

Run r19 is commit ``703d322`` from an empty build folder; every stage
database equals r18's and r18e's (``r21_closure.rst``, section 1), and its
row is its own sign-off reading with the views of ``8729110``. It is the
run that the README reports. Run r21 is commit ``9ee2d5a`` (clock lift
on) from an empty build folder, stopped after its route step; its row is
the route-step ECO's own extracted reading, not sign-off's.

Run r22e is r22's global route (commit ``2985d9b``, tree buffers 200 um
apart) taken through the route step of ``7d86693``; its row is the
route-step ECO's reading. Run r23 is commit ``7d86693`` from an empty
build folder, and its row is sign-off's reading (SIGNOFF FAIL on one
clocks item, ``r23_closure.rst``). Area leaves out r23's 103,799 decap
cells. Run r24 is commit ``c721607`` from an empty build folder (the
route-step ECO trims the routed clock band first); its row is sign-off's
reading, and it is the layout of release 1.1 (``r24_closure.rst``,
``release_1_1.rst``). Area leaves out its 103,813 decap cells. Run r25 is
commit ``b96859c`` from an empty build folder with the memory test of
release 2.0, its route step resumed at the ECO after a router crash
(``make eco-resume``, ``211c65b``); its row is sign-off's reading
(SIGNOFF FAIL, ``r25_memory_test.rst``). Area leaves out its 100,888
decap cells. Run r26 is commit ``dfe7a57`` from an empty build folder, its
checkout brought forward to ``6c9d9d4`` before the clock-tree stage and to
``a596643`` before the route step's ECO; its row is sign-off's reading
(SIGNOFF FAIL on recovery, -0.130 ns, which the WNS column leaves out).
Run r26f is r26's database after ``make eco-final`` (``603cdd2``, then
``3683bf2``); its row is sign-off's reading (SIGNOFF PASS,
``r26_closure.rst``). Area leaves out r26f's 101,042 decap cells. Run r27
is commit ``0726e7d`` from an empty build folder with no change during
the run; its row is sign-off's reading (SIGNOFF FAIL on one setup path).
Run r27e is r27's database after ``make eco-final`` with the setup step
of ``3ddd6fa``; its row is sign-off's reading (``r27_run.rst``). Run r28
is commit ``dc838ce`` from an empty build folder, its final stage made
again from its routed database with the slice and antenna steps of ``make
eco-final``; its row is sign-off's reading (SIGNOFF PASS,
``r28_run.rst``). Run r29 is ``make signoff`` on commit ``40700a6`` from
an empty build folder, with the bench of ``0eeafb6``; its row is
sign-off's reading (SIGNOFF PASS), every figure equal to r28's
(``r29_run.rst``).

The overflow of r03 comes from a trial global route of its placed database,
made outside the flow's stages. Runs r01 and r02 were not kept past the
figures shown. In r04 the cells and the 951,104 um2 of macros fill 52.1% of
the 3,299,124 um2 core.

2. Records
==========

The records below explain the runs that decided something.

======================================  ==================================================
Record                                  Decision
======================================  ==================================================
``r01_first_synthesis.rst``             cell count per unit, BM_W set to 6
``r02_legalization.rst``                setup repair moved after legalization
``r04_placement.rst``                   trial netlist placed within 5% of the period
``r05_clock_tree.rst``                  setup repaired in func, hold with the test pins free
``r06_north_band.rst``                  soft blockage over the band above the west SRAMs
``r09_facing_pairs.rst``                facing SRAM pairs; buf_8 clock tree; shift reset hold
``r10_global_route.rst``                pairs off the edge, routability-driven placement
``r10_signoff.rst``                     first sign-off reading of a routed database
``r11_clock_leaves.rst``                clock leaves, sign-off parasitics; routed ECO trial
``r12_grt_rounds.rst``                  trunk repeaters, repair at global route in rounds
``r12e_route_eco.rst``                  timing ECO inside the route step; r13 not adopted
``r14_clock_tree.rst``                  SRAM clock branches, clock layers, tree balance
``r16_closure.rst``                     closure runs on the fixed outline, r16 to r17
``r18_closure.rst``                     pins by script, output buffers at their pins, ECO
                                        buffers on overloaded routed nets; r18, r18r, r18e
``r21_closure.rst``                     r19 repeats r18e; clock lift trials r20t; run r21
                                        not adopted (route-step ECO); release record of r19
``r23_closure.rst``                     clock gate copies, decap fill, ECO wire estimates;
                                        trials r22t, runs r22, r22e and r23
``r24_closure.rst``                     route-step trim of the routed clock band; run r24
``release_1_1.rst``                     release record of r24
``r25_memory_test.rst``                 memory test of release 2.0, first routed run r25
``r26_closure.rst``                     r25's misses closed by flow changes and make
                                        eco-final; runs r26, r26e, r26f (SIGNOFF PASS)
``r27_run.rst``                         the flow from an empty build folder on one commit;
                                        setup step in make eco-final; runs r27, r27e
``r28_run.rst``                         reset at a clock edge, hold-off rule 3, scan_en
                                        timed in shift; slice step in make eco-final; r28
``r29_run.rst``                         make signoff from an empty build folder on the
                                        present scripts; r29 repeats r28
``m01_mutant_baseline.rst``             SRAM lane mask decoded with constant selects
======================================  ==================================================
