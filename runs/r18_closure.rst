.. ======================================================================
.. r18_closure.rst  Closure run r18 on the fixed outline, and r18e
.. ======================================================================

==================================================
r18 and r18e: closure on the fixed outline
==================================================

Run r18 is the second run of the closure flow from an empty build folder:
commit ``e1648cb`` in a clean checkout, ``make final handoff
HANDOFF_LABEL=r18`` on 14 threads (07:18 to 10:04 UTC, 2 h 46 min with
the views). Against r16 it carries the route-step ECO's electrical repair,
second diode pass and placement fix for resized slice registers (commits
``477695c``, ``01b98b9``, ``ed1cd93``, not run to GDS before), and three
changes of ``e1648cb``:

* every signal pin is placed by script at a fixed position in name order
  (``flow/pins.tcl``); r17 had shown the pin placer giving 16 west pins
  other places from the same database;
* each output port's buffer is moved beside its pin before the first
  legalization (``flow/legalize.tcl``, design review V1);
* an SRAM clock branch whose straight line crosses the monitor keep-out
  goes by the keep-out's nearest clear corner, with a buffer there
  (``flow/sram_clock.tcl``).

Sign-off of r18 passed every check but electrical, which failed on two
nets that the ECO's repair had left (section 3). Run r18e repeats r18's
route step and the stages after it on r18's global route with the ECO of
commit ``3a72349``, which gives such nets a strong buffer (section 6),
and passed sign-off (section 7).

1. Run r18
==========

Wall time of each stage, from the flow's logs (minutes):

======================  =======
Stage                   Minutes
======================  =======
1_1_yosys_canonicalize  0.0
1_2_yosys               2.0
1_synth                 0.1
2_1_floorplan           0.3
2_2_floorplan_macro     0.1
2_3_floorplan_tapcell   0.0
2_4_floorplan_pdn       0.2
3_1_place_gp_skip_io    1.0
3_2_place_iop           0.0
3_3_place_gp            3.2
3_4_place_resized       8.9
3_5_place_dp            3.1
4_1_cts                 14.4
5_1_grt                 39.7
5_2_route               76.7
5_3_fillcell            0.1
6_1_fill                0.0
6_1_merge               0.2
6_report                3.1
total                   153.0
======================  =======

The placement stages gave r16's figures within a few percent (setup
repair at detailed placement ended at -0.349 ns on 2,543 endpoints; r16
-0.356 ns on 3,368). The stage lines that matter:

.. code-block:: text

   [INFO FLW-0940] Pins fixed: 20 west, 24 east, 23 north
   [INFO FLW-0946] Output buffers moved beside their pins: 35
   [INFO FLW-0978] 9 balancing buffers removed from the late end of the tree; register clock mean 2.888 ns
   [INFO FLW-0975] u_cstore.u_sram.u_macro: branch round the keep-out by (972.0, 270.0)
   [INFO FLW-0973] u_cstore.u_sram.u_macro: clock at 2.096 ns through 11 buffers, target 2.080 ns (812 registers at 2.880 ns mean, lead 0.80 ns)
   [INFO FLW-0976] 34 antenna diodes added beside the gates of the input ports
   4_1_cts  worst slack max 0.00, min 0.06 (334 hold buffers)
   5_1_grt  overflow 0 on Metal2-Metal5; worst slack max 0.09, min -0.03

The six bank SRAM branches met their targets within 0.06 ns as in r16.
Global route's hold round took 20 minutes (1,214 s): it added about a
hundred buffers at one scan-data pin, ``g_bmu_sample[0].sample_i_q[3]/SCD``,
without moving its -0.028 ns, and stopped with RSZ-0064. Its launch
register, a forward centroid, is clocked 0.5 ns before the sample
register, a pair at the two ends of the clock band (section 4). The
route-step ECO mended it.

The detailed router took 22,570, 6,345, 5,672, 85 and 0 violations in its
passes, then two antenna rounds (1,457 to 0 and 20 to 0). The ECO read the
extracted route and repaired it:

.. code-block:: text

   ECO timing before
   worst slack max -0.875
   worst slack min -0.015
   [INFO RSZ-0036] Found 3 capacitance violations.
   [INFO RSZ-0038] Inserted 21 buffers in 16 nets.
   [INFO RSZ-0051] Resized 16 instances: 16 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 212 hold buffers.
   [INFO FLW-0976] 25 antenna diodes added beside the gates of the input ports
   [INFO FLW-0970] ECO: 258 cells added, 363 changed or moved; 2192 nets touched, 1887 wires removed
   ECO timing after
   worst slack max 0.034
   worst slack min 0.099

Its route of the touched nets took 5,177, 631, 455, 16 and 0 violations,
and an antenna round 421 to 0. The resized slice registers were placed
without an overlap (the fix of ``ed1cd93``). The slew and load list after
the ECO still named the two nets of section 3.

2. Sign-off of r18
==================

``signoff run signoff/mummichog_eq.toml --record -j 8`` on r18's database
and views, refreshed by ``make views-refresh`` first (29 min 22 s):

.. code-block:: text

   OPEN  electrical   9 of 19 items passed, 204 s
        fail slew/func/slow_1p08V_125C: 4 pins over; worst u_bmu_bwd.centroids[198]$_DFF_PN0_/D 4.278 ns (at most 2.507), _119459_/Y 4.058 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _119459_/Y 629.5 fF (at most 300), _156072_/Y 690.2 fF (at most 600)
   PASS  slack        42 of 42 items passed, 209 s
   PASS  clocks       10 of 10 items passed, 312 s
   PASS  routing      6 of 6 items passed, 650 s
   PASS  ir           2 of 2 items passed, 718 s
   PASS  lvs          11 of 11 items passed, 1345 s
   PASS  drc          3 of 3 items passed, 1432 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 315 s
   FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row mummichog_eq:record: remove the row
   SIGNOFF FAIL mummichog_eq (not signed off): 29 passed; failed: rebuilt, record; open: electrical; not applicable: frozen, levels

Every other check passed (lock, design, bench, size, structure,
crossings, antenna, coverage, placement, equiv, parasitics, corners,
grid, constrained, exceptions, sdc, macros, gatesim, power, mutants,
rtl). ``rebuilt`` and ``record`` failed only because their pending rows
no longer had a failure under them: the views compared equal to the ones
just built, and the figures were recorded. The electrical items and their
other corners and modes name the same two nets, each with a single load:

* ``_119459_`` (sg13g2_nor2_2 at 339.8, 778.7 um, load limit 0.30 pF)
  drives ``u_bmu_bwd.centroids[198]/D`` at 806.4, 835.4 um;
* ``_156072_`` (sg13g2_nand2_2 at 942.2, 793.8 um, limit 0.60 pF) drives
  ``u_bmu_fwd.bm_q[62]/D`` at 430.1, 869.4 um.

Their pins lie about 0.55 mm apart, and their routed wires carry 0.63 and
0.69 pF. The ECO's ``repair_design`` counted them among its capacitance
violations but left them: it judges a net by the Steiner length between
its pins, not by its routed wire. From ``3a72349`` the ECO reads the slew
and load violators again after ``repair_design`` and puts a
``sg13g2_buf_8`` (2.4 pF limit) beside each such driver, by odb, so that
the routed net and its extracted parasitics move to the buffer's output
and repair reads the long wire where it will be. On r18's database with
its SPEF, that step found the two nets and left no slew or load violator
(a trial in a session of its own; the database was not changed).

Worst path of each mode, corner and check, from sign-off's reports (ns):

=====  ===============  =====  =====================================================  ====================================  =======
Mode   Corner           Check  Start                                                  End                                   Slack
=====  ===============  =====  =====================================================  ====================================  =======
func   slow_1p08V_125C  setup  ``u_buf.g_capture[0].g_macro[2].part_q[153]$_DFF_P_``  ``u_bmu_bwd.bm_q[75]$_DFF_PN0_``      +0.034
func   slow_1p08V_125C  hold   ``u_cfg.wr_data[7]$_DFFE_PP_``                         ``u_cstore.u_sram.u_macro``           +0.203
func   typ_1p20V_25C    setup  ``m_axis_tready``                                      ``u_ofifo.read_ptr_q[4]$_DFF_PN0_``   +1.905
func   typ_1p20V_25C    hold   ``u_cfg.wr_data[7]$_DFFE_PP_``                         ``u_cstore.u_sram.u_macro``           +0.146
func   fast_1p32V_m40C  setup  ``m_axis_tready``                                      ``u_ofifo.read_ptr_q[4]$_DFF_PN0_``   +2.701
func   fast_1p32V_m40C  hold   ``u_ofifo.g_entry[15].data_q[21]$_DFF_P_``             ``u_llr.out_tag[3]$_DFF_PN0_``        +0.099
shift  slow_1p08V_125C  setup  ``rst_n``                                              ``u_bmu_bwd.centroids[6]$_DFF_PN0_``  +24.653
shift  slow_1p08V_125C  hold   ``u_cfg.wr_data[7]$_DFFE_PP_``                         ``u_cstore.u_sram.u_macro``           +0.203
shift  typ_1p20V_25C    setup  ``rst_n``                                              ``u_bmu_bwd.centroids[6]$_DFF_PN0_``  +26.657
shift  typ_1p20V_25C    hold   ``u_cfg.wr_data[7]$_DFFE_PP_``                         ``u_cstore.u_sram.u_macro``           +0.147
shift  fast_1p32V_m40C  setup  ``rst_n``                                              ``u_bmu_bwd.centroids[6]$_DFF_PN0_``  +27.797
shift  fast_1p32V_m40C  hold   ``u_ofifo.g_entry[15].data_q[21]$_DFF_P_``             ``u_llr.out_tag[3]$_DFF_PN0_``        +0.099
=====  ===============  =====  =====================================================  ====================================  =======

Cells and sign-off figures:

==============================  ===========
Quantity                        Value
==============================  ===========
cells, fill and taps left out   57142
delay cells (sg13g2_dlygate*)   683
hold buffers (named hold*)      684
clock-tree buffers              2454
antenna diodes                  325
SRAM macros                     7
routed cells (sign-off)         57135
cell area, um2 (sign-off)       860711.443
utilization, % (sign-off)       51.814
die area, um2                   3580694.813
static IR drop, % (worst rail)  0.159
power, mW                       96.599
DRC markers                     0
router violations               0
clock skew, ns (sign-off)       1.394
clock latency, ns (sign-off)    2.687
==============================  ===========

Sign-off verdict: FAIL


3. The project's own checks on r18
==================================

.. code-block:: text

   PASS  utilization      51.8% (57135 cells 860711 um2, macros 951104 um2, core 3496782 um2, 373041 fill cells left out; target 52 +/- 2)
   PASS  slices           1056 registers, worst offset 0.00 um in x and 0.00 um in y (limits 5.0 um, 2 rows)
   PASS  keepout          square 494.7 um at (719.9, 528.6): 0 cells, 0 Metal1-Metal5 shapes inside
   PASS  layers           57001 routed nets; signal wire Metal5 1104989 um, Metal3 1641572 um, Metal2 885238 um, Metal4 980235 um
   PASS  topmetal2        0 TopMetal2 shapes, 0 pairs closer than 5 um over 50 um (the block draws none)
   PASS  diodes           34 gates on input port nets, 0 without a diode within 10 um
   FAIL  clock            4949 register clock pins, extracted: insertion mean 2.732 ns, 2.251 (u_bmu_fwd.centroids[754]$_DFF_PN0_/CLK) to 3.617 ns (u_bmu_fwd.centroids[522]$_DFF_PN0_/CLK), skew 1.366 ns, 67 beyond 0.50 ns of the mean
   PASS  sram_clock       7 SRAM clock pins, lead over their registers' mean (ns): u_bank_a0 0.621, u_bank_a1 0.579, u_bank_a2 0.756, u_bank_b0 0.831, u_bank_b1 0.629, u_bank_b2 0.822, u_sram 0.861
   SCAN PASS: 8 chains, 5085 bits compared
   RESET PASS: control outputs known for 200 cycles after reset

``make check-views`` on r18's views passed every item: at each corner the
models' setup and hold at the 31 inputs agree with flat timing of the
routed block within 0.1 ps, and clock-to-output at the 35 outputs within
1.0 ps (tolerance 25 ps). In r16 ``status_len_error`` and
``status_cfg_error`` were 26 to 40 ps apart; their buffers now stand
beside their pins (design review V1). The LEF items passed as before.

Against r16: the input diodes now pass (the ECO's second diode pass placed
25), and the centroid store's SRAM clock leads its registers by 0.861 ns
(0.191 ns in r16), since its branch goes round the keep-out. The clock
band is wider: skew 1.366 ns (r16 1.152 ns) and 67 register clock pins
beyond 0.50 ns of the mean (r16 36). The earliest and latest pins are
both forward centroid registers. All 67 pins beyond the band are late
(3.24 to 3.62 ns against the mean of 2.73 ns): 55 centroid registers of
both branch-metric units in word groups (``centroids[146..191]``,
``[336..359]``, ``[522..541]``), in groups of one to five registers
behind the leaf buffers that ``clock_leaves.tcl`` adds (``clkleaf_*``),
9 ``u_buf.alpha_q`` registers behind four more such leaves, and 3 sample
registers of ``g_bmu_sample[0]`` behind one of the builder's leaves
(listed by a script in a session of its own on r18's database and SPEF,
slow corner). As in finding C4, most of them lie behind leaf stages
that are added after the builder's balancing, which does not see their
delay. The tree scripts were not changed
between r16 and r18, so the wider spread follows the new placement. It
stays open in ``signoff/pending`` with this figure.

4. Reproduction from an empty build folder (r18r)
=================================================

Run r18r ran commit ``e1648cb`` from an empty build folder on 14 threads,
through the pin placement and the global placement after it, beside r18's
route step, to compare the databases by the SHA-1 that the flow logs for
each stage.

=====================  ======================  ======================
Stage                  r18                     r18r
=====================  ======================  ======================
1_synth                fb997da412e2c87d4403    same
2_1_floorplan          f12269efb33409f505e7    same
2_4_floorplan_pdn      190e779f6ddcc197b93a    same
3_1_place_gp_skip_io   b79a3fcac40011de1114    same
3_2_place_iop          7d643c3e5bbe5207fb73    same
3_3_place_gp           443e0aa0247676a252b3    same
=====================  ======================  ======================

With the pins placed by script, the pin placement stage now gives the
same database in both runs (r16 and r17 differed there). The later stages
were not repeated; r16b had shown the route step giving the same counts in
every pass from the same global route.

5. Extra DRC decks
==================

``make drc-extra`` was started on r18's GDS beside its sign-off (10:05 UTC)
and stopped after 15 minutes, before any deck had ended, to give the
machine to r18e's route step.

On r18e's GDS (the signed-off one) the extra decks were started at
12:23 UTC (``signoff run signoff/mummichog_eq_extra.toml --only drc -j 6``,
decks from 12:30:51) and were still running when the work was handed in
at about 13:00, when the stop ended them. What the decks' own logs showed
then (the tool's names for them):

========  ====================================  =====================
Deck      State at 12:58 UTC                    Markers
========  ====================================  =====================
extra1    ended in 970.8 s (rule LU.a)          0
extra2    ended in 1,028.6 s (rule LU.d)        0
extra0    running, 27 min given                 not known
extra4    running, 27 min given                 not known
extra5    started after extra1 ended            not known
extra3    not started                           not known
========  ====================================  =====================

The run's main decks (front, back, wells), which sign-off had already
passed on the same GDS, were repeated in it; wells ended in 453 s. No
verdict of the run exists, so the extra decks stay open.

6. Run r18e
===========

Run r18e copied r18's build folder up to its global route and ran the
route step and the stages after it with commit ``3a72349`` (10:22 to
11:49 UTC with the views: route step 78.8 min, final report 3.7 min, views
about 15 min). The scripts that the stages up to global route read are
the same at ``3a72349`` as at ``e1648cb``; only ``flow/drt_eco.tcl``
differs. The detailed router repeated r18's counts in every pass up to
the ECO. The ECO then read the same extraction as r18 and put the new
step after ``repair_design``:

.. code-block:: text

   ECO timing before
   worst slack max -0.875
   worst slack min -0.015
   [INFO RSZ-0038] Inserted 21 buffers in 16 nets.
   [INFO FLW-0979] ECO: 2 nets over a slew or load limit after repair given a buffer beside the driver
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 212 hold buffers.
   [INFO FLW-0976] 25 antenna diodes added beside the gates of the input ports
   [INFO FLW-0970] ECO: 260 cells added, 354 changed or moved; 2177 nets touched, 1870 wires removed
   ECO timing after
   worst slack max 0.123
   worst slack min 0.098
   tns max 0.000

The slew and load list after the ECO was empty. The setup miss of
-0.875 ns had run through ``_156072_``'s overloaded net, so the strong
buffer mended it, and setup repair resized one cell (16 in r18). The
ECO's route took 4,791, 530, 426, 16 and 0 violations, then two antenna
rounds (9 antenna violations, routed 129 to 0; then 1, routed 41 to 0).
In the tables below, the stages before the route step are r18's, whose
logs r18e's build folder copied.

7. Sign-off of r18e
===================

``signoff run signoff/mummichog_eq.toml --record -j 8`` on r18e's
database, with the views refreshed from it (``make views-refresh
integration-tables HANDOFF_LABEL=r18e``) and ``signoff/pending`` holding
only the project's own clock-band row (27 min 0 s):

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 219 s
   PASS  slack        42 of 42 items passed, 224 s
   PASS  clocks       10 of 10 items passed, 342 s
   PASS  routing      6 of 6 items passed, 752 s
   PASS  ir           2 of 2 items passed, 784 s
   PASS  drc          3 of 3 items passed, 1368 s
   PASS  lvs          11 of 11 items passed, 1391 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 217 s
   SIGNOFF PASS mummichog_eq: 31 passed; not applicable: frozen, levels, record

Every other check passed as well (lock, design, bench, size, structure,
crossings, coverage, antenna, placement, equiv, parasitics, corners, grid,
constrained, exceptions, sdc, macros, gatesim, power, mutants, rtl).
``record`` is not applicable in a run with ``--record``, which wrote the
figures to ``runs/signoff.csv``. The kit's extra rule decks were not part
of this run (``decks.extra_rules`` is off in the main configuration).

Wall time of each stage, from the flow's logs (minutes):

======================  =======
Stage                   Minutes
======================  =======
1_1_yosys_canonicalize  0.0
1_2_yosys               2.0
1_synth                 0.1
2_1_floorplan           0.3
2_2_floorplan_macro     0.1
2_3_floorplan_tapcell   0.0
2_4_floorplan_pdn       0.2
3_1_place_gp_skip_io    1.0
3_2_place_iop           0.0
3_3_place_gp            3.2
3_4_place_resized       8.9
3_5_place_dp            3.1
4_1_cts                 14.4
5_1_grt                 39.7
5_2_route               78.8
5_3_fillcell            0.1
6_1_fill                0.0
6_1_merge               0.2
6_report                3.7
total                   155.8
======================  =======

Worst path of each mode, corner and check, from sign-off's reports (ns):

=====  ===============  =====  =====================================================  ======================================  =======
Mode   Corner           Check  Start                                                  End                                     Slack
=====  ===============  =====  =====================================================  ======================================  =======
func   slow_1p08V_125C  setup  ``u_buf.g_capture[0].g_macro[2].part_q[150]$_DFF_P_``  ``u_bmu_bwd.bm_q[9]$_DFF_PN0_``         +0.123
func   slow_1p08V_125C  hold   ``u_cfg.wr_data[7]$_DFFE_PP_``                         ``u_cstore.u_sram.u_macro``             +0.203
func   typ_1p20V_25C    setup  ``m_axis_tready``                                      ``u_ofifo.read_ptr_q[4]$_DFF_PN0_``     +1.907
func   typ_1p20V_25C    hold   ``u_cfg.wr_data[7]$_DFFE_PP_``                         ``u_cstore.u_sram.u_macro``             +0.147
func   fast_1p32V_m40C  setup  ``m_axis_tready``                                      ``u_ofifo.read_ptr_q[4]$_DFF_PN0_``     +2.702
func   fast_1p32V_m40C  hold   ``u_bmu_bwd.centroids[264]$_DFF_PN0_``                 ``u_bmu_fwd.centroids[604]$_DFF_PN0_``  +0.098
shift  slow_1p08V_125C  setup  ``rst_n``                                              ``u_bmu_bwd.centroids[6]$_DFF_PN0_``    +24.654
shift  slow_1p08V_125C  hold   ``u_cfg.wr_data[7]$_DFFE_PP_``                         ``u_cstore.u_sram.u_macro``             +0.204
shift  typ_1p20V_25C    setup  ``rst_n``                                              ``u_bmu_bwd.centroids[6]$_DFF_PN0_``    +26.657
shift  typ_1p20V_25C    hold   ``u_cfg.wr_data[7]$_DFFE_PP_``                         ``u_cstore.u_sram.u_macro``             +0.147
shift  fast_1p32V_m40C  setup  ``rst_n``                                              ``u_bmu_bwd.centroids[6]$_DFF_PN0_``    +27.796
shift  fast_1p32V_m40C  hold   ``u_bmu_bwd.centroids[264]$_DFF_PN0_``                 ``u_bmu_fwd.centroids[604]$_DFF_PN0_``  +0.098
=====  ===============  =====  =====================================================  ======================================  =======

Cells and sign-off figures:

==============================  ===========
Quantity                        Value
==============================  ===========
cells, fill and taps left out   57136
delay cells (sg13g2_dlygate*)   683
hold buffers (named hold*)      684
clock-tree buffers              2454
antenna diodes                  317
SRAM macros                     7
routed cells (sign-off)         57129
cell area, um2 (sign-off)       860604.394
utilization, % (sign-off)       51.811
die area, um2                   3580694.813
static IR drop, % (worst rail)  0.160
power, mW                       96.580
DRC markers                     0
router violations               0
clock skew, ns (sign-off)       1.396
clock latency, ns (sign-off)    2.689
==============================  ===========

Sign-off verdict: PASS


8. The project's own checks on r18e
===================================

.. code-block:: text

   PASS  utilization      51.8% (57129 cells 860604 um2, macros 951104 um2, core 3496782 um2, 373071 fill cells left out; target 52 +/- 2)
   PASS  slices           1056 registers, worst offset 0.00 um in x and 0.00 um in y (limits 5.0 um, 2 rows)
   PASS  keepout          square 494.7 um at (719.9, 528.6): 0 cells, 0 Metal1-Metal5 shapes inside
   PASS  layers           57003 routed nets; signal wire Metal5 1104356 um, Metal3 1640269 um, Metal2 884707 um, Metal4 978729 um
   PASS  topmetal2        0 TopMetal2 shapes, 0 pairs closer than 5 um over 50 um (the block draws none)
   PASS  diodes           34 gates on input port nets, 0 without a diode within 10 um
   FAIL  clock            4949 register clock pins, extracted: insertion mean 2.734 ns, 2.254 (u_bmu_fwd.centroids[754]$_DFF_PN0_/CLK) to 3.622 ns (u_bmu_fwd.centroids[522]$_DFF_PN0_/CLK), skew 1.369 ns, 70 beyond 0.50 ns of the mean
   PASS  sram_clock       7 SRAM clock pins, lead over their registers' mean (ns): u_bank_a0 0.622, u_bank_a1 0.580, u_bank_a2 0.757, u_bank_b0 0.832, u_bank_b1 0.629, u_bank_b2 0.822, u_sram 0.864
   SCAN PASS: 8 chains, 5085 bits compared
   RESET PASS: control outputs known for 200 cycles after reset
   PASS  slow_1p08V_125C setup         31 ports, worst +0.1 ps at s_axis_tdata[7] (layout -1.093, model -1.093 ns), tolerance 2 ps
   PASS  slow_1p08V_125C hold          31 ports, worst -0.1 ps at m_axis_tready (layout 0.740, model 0.739 ns), tolerance 2 ps
   PASS  slow_1p08V_125C output late   35 ports, worst -1.0 ps at m_axis_tdata[7] (layout 3.800, model 3.799 ns), tolerance 25 ps
   PASS  slow_1p08V_125C output early  35 ports, worst -0.8 ps at m_axis_tdata[7] (layout 3.689, model 3.688 ns), tolerance 25 ps
   PASS  typ_1p20V_25C setup           31 ports, worst +0.1 ps at scan_in[4] (layout -0.797, model -0.796 ns), tolerance 2 ps
   PASS  typ_1p20V_25C hold            31 ports, worst +0.1 ps at scan_in[4] (layout 0.873, model 0.873 ns), tolerance 2 ps
   PASS  typ_1p20V_25C output late     35 ports, worst -0.9 ps at m_axis_tdata[7] (layout 2.370, model 2.369 ns), tolerance 25 ps
   PASS  typ_1p20V_25C output early    35 ports, worst -0.7 ps at m_axis_tdata[7] (layout 2.291, model 2.290 ns), tolerance 25 ps
   PASS  fast_1p32V_m40C setup         31 ports, worst +0.1 ps at s_axis_tdata[15] (layout -0.497, model -0.497 ns), tolerance 2 ps
   PASS  fast_1p32V_m40C hold          31 ports, worst +0.1 ps at s_axis_tdata[12] (layout 0.554, model 0.554 ns), tolerance 2 ps
   PASS  fast_1p32V_m40C output late   35 ports, worst -0.9 ps at m_axis_tdata[7] (layout 1.579, model 1.578 ns), tolerance 25 ps
   PASS  fast_1p32V_m40C output early  35 ports, worst -0.8 ps at m_axis_tuser[4] (layout 1.627, model 1.626 ns), tolerance 25 ps
   PASS  lef_read                      build/flow/handoff/views/mummichog_eq.lef: macro mummichog_eq, class BLOCK
   PASS  lef_size                      LEF 2386.080 x 1500.660 um, die 2386.080 x 1500.660 um
   PASS  lef_pins                      67 signal pins (24 east on Metal3; 23 north on Metal2; 20 west on Metal3)
   PASS  lef_supply                    32 VDD and 32 VSS straps on TopMetal1
   PASS  lef_keepout                   open on Metal1-Metal5 at (472.320, 279.720)-(967.680, 778.680) um, 14 TopMetal1 straps across it
   PASS  lef_topmetal1                 193 obstruction boxes between 64 straps; 0.0 um2 open, 0.0 um2 over straps
   PASS  lef_layers                    obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   CHECK PASSED

Every own check passed but the clock band, which moved by 3 ps and 3
pins from r18. ``make check-views`` passed on r18e's views as on r18's.

9. Release bars (``signoff run --release``)
============================================

``signoff run signoff/mummichog_eq.toml --release -j 6`` on r18e, after
the recorded run, in a folder of its own:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1356 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS mummichog_eq: 32 passed; not applicable: frozen, levels

Its figures equal the recorded run's, so ``record`` passed all 18 items.
The project does not call this run release 1.0, for the reasons below.

10. What is left
================

* Run r18e joins r18's stages through global route (commit ``e1648cb``)
  with a route step of commit ``3a72349``. The scripts that the earlier
  stages read did not change between the two commits and r18r showed
  those stages repeating bit for bit up to global placement, but no run
  of ``3a72349`` or later has gone from an empty build folder to GDS.
* The register clock band: 70 pins beyond 0.50 ns of the mean, all late,
  skew 1.369 ns (section 3 on r18 traces the 67 pins of r18).
* The kit's extra DRC decks on r18e's GDS: two of six ended with 0
  markers, four had not ended when the work was handed in (section 5).
  Release 1.0 is not made, although ``signoff run --release`` passed
  (section 9).
