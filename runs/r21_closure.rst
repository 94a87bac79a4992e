.. ======================================================================
.. r21_closure.rst  Clock lift trials, reproduction run r19 and run r21
.. ======================================================================

==================================================
r19 to r21: reproduction, clock lift and run r21
==================================================

This record covers three pieces of work on the fixed outline:

* run r19, commit ``703d322`` from an empty build folder, which repeats
  r18e (section 1), its sign-off reading and own checks (sections 5 and
  6);
* trials r20t-1 to r20t-3 of a new clock-tree step on r18's placement,
  which moves late far branches of the tree up to an earlier node
  (section 2);
* run r21, commit ``9ee2d5a`` from an empty build folder with that step,
  which was not adopted (sections 3 and 4).

Every run used 14 threads (``NUM_CORES`` in ``flow/config.mk``).

1. Run r19: r18e from an empty build folder
===========================================

Run r19 is commit ``703d322`` in a clean checkout, ``make final handoff
HANDOFF_LABEL=r19`` on 14 threads from an empty build folder (13:21 to
16:13 UTC, 2 h 51 min with the views). Its scripts are those of r18e:
r18's stages through global route (``e1648cb``) and the route-step ECO of
``3a72349``. Each stage's database was compared with r18's and r18e's by
its sha256:

=================  ==============  ==============  ==============
Database           r18             r18e            r19
=================  ==============  ==============  ==============
3_3_place_gp.odb   f455674f4927    (r18's)         same
3_place.odb        ddc8be235b60    (r18's)         same
4_cts.odb          28d494e9dab7    (r18's)         same
5_1_grt.odb        bfa94fe0bd63    (r18's)         same
5_2_route.odb      not compared    8757e1b39804    same
5_route.odb        not compared    ca9d23ef3a0b    same
6_final.odb        not compared    f6dceefa9202    same
=================  ==============  ==============  ==============

The final GDS files of r18e and r19 differ in their digest, since the
writer puts the run's date in the library and structure headers; with
those dates zeroed both hold the same 9,027,872 records (digest
``e1f0fa6c...``). From ``d0c0913`` the hand-off copy of the GDS has its
dates zeroed (``flow/handoff/gds_dates.py``), so that the manifest's
digest follows the layout alone. The views of r19 equal r18e's but for
the run label in their headers.

Sign-off read r19 again with the new views (section 5): SIGNOFF PASS,
31 checks, the same figures as r18e's.

Wall time of r19's stages (minutes): synthesis 1.5, floorplan 0.4,
placement 14.0, clock tree 11.9, global route 38.8, route step 86.5,
fill and report 5.0.

2. Clock lift: trials r20t-1 to r20t-3
======================================

r18e's own clock-band check failed with 70 register clock pins beyond
0.50 ns of the mean, all late. Reading r18e's routed database (slow
corner, its SPEF) showed where they were:

* 16 centroid registers of word 8 of ``u_bmu_fwd`` lie 600 to 800 um
  west of the other 48, across the monitor keep-out. The builder's
  H-tree of that word's gated clock covers only the east group, so the
  west registers hang off level-4 nodes (about 2.65 to 2.76 ns) through a
  repeater and a leaf buffer of ``flow/clock_leaves.tcl``. The repeaters,
  set half way, fall inside the keep-out and were legalized to its edge;
  with the wires round the keep-out, repeater and leaf stages took
  0.29 to 0.35 ns and 0.45 to 0.54 ns, and the registers arrived at up
  to 3.622 ns against a mean of 2.734 ns. Words 2 and 5 of both
  branch-metric units had the same shape.
* ``u_buf.alpha_q`` registers spread over about 500 um below a
  six-level gated tree.
* three ``g_bmu_sample[0]`` registers behind one builder leaf with a
  0.8 ns wire.

Every node below a clock gate carries the same clock, so a late branch
may take its clock from the node above its driver without any change of
function. ``flow/clock_lift.tcl`` does this at the clock-tree stage,
after the trim of balancing buffers and before the SRAM branches, in
rounds on the slow corner with placement parasitics. The trials ran the
clock-tree stage again on r18's placement (``make redo-4_1_cts`` in a
build folder of their own); the figures are read at the end of the stage
with placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 12 10 16

   * - Trial
     - Step
     - Branches moved
     - Latest register after the mean
     - Hold endpoints repaired
     - Setup / hold (ns)
   * - r18
     - none (r18's own stage)
     - 0
     - 0.677 ns
     - 302
     - 0.00 / +0.06
   * - r20t-1
     - repeaters, leaf buffers and builder leaves as branches; threshold
       0.20 ns (commit ``229a272``)
     - 142
     - 0.415 ns
     - 233
     - +0.01 / +0.06
   * - r20t-2
     - every tree buffer as a branch, no load cap
     - stopped
     - n/a
     - n/a
     - n/a
   * - r20t-3
     - every tree buffer as a branch, at most 8 loads on the net above,
       leaf buffers and repeaters legalized before trim and lift
       (``9ee2d5a``)
     - 278
     - 0.200 ns
     - 240
     - 0.00 / +0.06

In r20t-1 the latest register (0.415 ns) sat behind a repeater that
detailed placement had moved from its place half way across the keep-out
to the keep-out's edge after the lift step had judged it: hence the
legalization before the trim and lift steps. In r20t-2 lifted level-5
buffers of ``u_buf.alpha_clk`` loaded the level-1 net (its stage grew to
0.40 ns), which pulled its other branches late, and the rounds went on
moving the same tree; it was stopped after 340 moves. The load cap of
r20t-3 ends that. A run of r20t-1's commit from an empty folder (r20)
was stopped at its clock-tree stage once r20t-3 had given its figures.

3. Run r21
==========

Run r21 is commit ``9ee2d5a`` (clock lift on, as in r20t-3) in a clean
checkout, ``make final handoff HANDOFF_LABEL=r21`` on 14 threads from an
empty build folder, started at 14:38 UTC beside r19's route step. Its
stages through placement gave r18's databases (``3_place.odb``
``ddc8be235b60``), and its clock-tree database equals r20t-3's
(``4_cts.odb`` ``904054b909aa``): the step repeats exactly.

Wall time of the stages (minutes): synthesis 1.4, floorplan 0.3,
placement 14.8, clock tree 16.5, global route 22.3, route step 83.2.
The run was stopped in its final report stage (17:04 UTC), after
``6_final.odb`` and its SPEF had been written, once the route step's
figures below had been read; no GDS or views of r21 were made.

Global route needed 22 minutes (r18: 40): the hold round found 155
endpoints and took 253 s (r18: 1,214 s on one scan-data pin). At its end
setup was +0.04 ns and hold +0.03 ns with global-route parasitics
(r18: +0.09 / -0.03), with 0 overflow.

The detailed router went from 23,396 violations to 0 in 7 passes. The
route step's ECO then read:

.. code-block:: text

   ECO timing before
   worst slack max -0.238
   worst slack min -0.016
   [INFO RSZ-0035] Found 22 fanout violations.
   [INFO RSZ-0038] Inserted 30 buffers in 22 nets.
   [INFO FLW-0979] ECO: 0 nets over a slew or load limit after repair given a buffer beside the driver
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 209 hold buffers.
   [INFO FLW-0976] 23 antenna diodes added beside the gates of the input ports
   [INFO FLW-0970] ECO: 262 cells added, 417 changed or moved; 1848 nets touched, 1573 wires removed
   ECO timing after
   worst slack max -1.230
   worst slack min 0.099
   tns max -19.932

After the ECO's route (5,373 violations to 0, then antenna rounds to 0),
19 pins were over the slew limit (up to 3.39 ns against 2.51 ns) and two
nets over their load limit (0.54 and 0.48 pF against 0.30 pF). Both
nets are new: ``repair_design`` in the ECO split two enable nets for
their fanout (the antenna diodes of the route step count as loads) with
``sg13g2_buf_1`` buffers. Their loads lie up to 1.1 mm apart:
``fanout9342`` at (1105, 662) um drives two capture clock gates at
(469, 1236) and (1584, 1202) um and four sample registers, and
``fanout9334`` at (372, 397) um drives four word gates up to 600 um
away. The ECO's repair judges new nets by wire-load models (the log's
EST-0027 warning: the routed nets carry extracted parasitics, the new
ones none), so it saw no wire load on them. In r18e the same repair
split 16 nets without harm. The setup miss runs through those slews.

Nothing else of the run was judged by sign-off. The project's routed
check on its database (``make check-routed``, extracted):

.. code-block:: text

   PASS  utilization      51.7% (57007 cells 857747 um2, macros 951104 um2, core 3496782 um2, 373846 fill cells left out; target 52 +/- 2)
   PASS  slices           1056 registers, worst offset 0.00 um in x and 0.00 um in y (limits 5.0 um, 2 rows)
   PASS  keepout          square 494.7 um at (719.9, 528.6): 0 cells, 0 Metal1-Metal5 shapes inside
   PASS  layers           56864 routed nets; signal wire Metal3 1648610 um, Metal5 1076971 um, Metal4 964797 um, Metal2 887021 um
   PASS  topmetal2        0 TopMetal2 shapes, 0 pairs closer than 5 um over 50 um (the block draws none)
   PASS  diodes           34 gates on input port nets, 0 without a diode within 10 um
   FAIL  clock            4949 register clock pins, extracted: insertion mean 2.752 ns, 2.254 (u_bmu_fwd.centroids[754]$_DFF_PN0_/CLK) to 3.293 ns (u_bmu_fwd.centroids[58]$_DFF_PN0_/CLK), skew 1.039 ns, 71 beyond 0.50 ns of the mean
   PASS  sram_clock       7 SRAM clock pins, lead over their registers' mean (ns): u_bank_a0 0.667, u_bank_a1 0.647, u_bank_a2 0.704, u_bank_b0 0.846, u_bank_b1 0.644, u_bank_b2 0.865, u_sram 0.854

The lift took the latest register from 0.888 ns after the mean (r18e)
to 0.541 ns and the skew from 1.369 to 1.039 ns, but 71 pins still lie
beyond the band, by at most 0.041 ns: extracted, the lifted branches read
about 0.34 ns later than the stage's estimate (0.200 ns), against the
0.2 ns allowed for. The earliest register lies 0.498 ns before the mean,
so the band leaves no room on that side either.

4. Decision
===========

r21 is not adopted. From ``8729110`` the lift step is off by default
(``EQ_CLOCK_LIFT`` empty; legalization before the trim runs only with it
on), so that the flow gives r19's layout again, and r19 is the block
that the README reports. What r21 showed for the next runs:

* the route-step ECO must see wire load on the nets that it creates:
  estimate parasitics for them (or hold them to placement distance)
  before ``repair_design`` chooses their buffers;
* the lift threshold must allow for about 0.35 ns between the clock-tree
  stage's estimate and extraction on branches that go round the
  keep-out, or judge those branches with a detour factor;
* the early side of the band (0.498 ns before the mean) is as tight as
  the late side.

5. Sign-off of r19 with the views of ``8729110``
================================================

The hand-off views of r19 were made again with the scripts of
``8729110`` (``make handoff HANDOFF_LABEL=r19``, 7 min), which zero the
GDS copy's dates, and refreshed into ``views/`` and the integration
notes (``make views-refresh integration-tables``). Then
``signoff run signoff/mummichog_eq.toml --record -j 8`` (17:10 to 17:37
UTC, 26 min 55 s), with ``signoff/pending`` holding only the project's
clock-band row:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 237 s
   PASS  slack        42 of 42 items passed, 242 s
   PASS  clocks       10 of 10 items passed, 371 s
   PASS  routing      6 of 6 items passed, 688 s
   PASS  ir           2 of 2 items passed, 717 s
   PASS  lvs          11 of 11 items passed, 1369 s
   PASS  drc          3 of 3 items passed, 1389 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 210 s
   SIGNOFF PASS mummichog_eq: 31 passed; not applicable: frozen, levels, record

Every other check passed as well (lock, design, bench, size, structure,
coverage, crossings, placement, antenna, equiv, parasitics, corners, grid,
constrained, exceptions, sdc, gatesim, macros, power, mutants, rtl). The
figures written to ``runs/signoff.csv`` equal r18e's.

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

6. The project's own checks on r19
==================================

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

Every own check passed but the clock band, whose figures equal r18e's.
