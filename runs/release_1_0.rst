.. ======================================================================
.. release_1_0.rst  Release record of Mummichog-EQ 1.0
.. ======================================================================

==============================
Mummichog-EQ release 1.0
==============================

1. What the release is
======================

Release 1.0 is the commit of the repository that carries this record
(``git log -1 -- runs/release_1_0.rst``). Its layout is run r19, and its
figures are r19's sign-off reading.

* Layout: run r19, commit ``703d322`` in a clean checkout, ``make final
  handoff HANDOFF_LABEL=r19`` from an empty build folder on 14 threads
  (``NUM_CORES`` in ``flow/config.mk``), 13:21 to 16:13 UTC on
  2026-12-26 (2 h 51 min). Every stage database equals r18's and r18e's
  (``runs/r21_closure.rst``, section 1). The release commit's scripts
  for synthesis, floorplan, placement, clock tree, global route, route
  step and finishing give the same layout: the only later change to
  them, the clock lift step of ``9ee2d5a``, is off by default from
  ``8729110``.
* Views: ``make handoff HANDOFF_LABEL=r19`` again on r19's database with
  the hand-off scripts of ``8729110`` (the GDS copy with its dates
  zeroed, ``flow/handoff/gds_dates.py``), then ``make views-refresh
  integration-tables``. The committed views (``views/``) and the
  integration notes' generated tables are these.
* Sign-off: ``signoff run signoff/mummichog_eq.toml --record -j 8`` and
  then ``signoff run signoff/mummichog_eq.toml --release -j 6`` on r19
  with those views (sections 2 and 3); the project's own checks
  (section 5).

To reproduce from a clean checkout, with the tools of the README:

.. code-block:: text

   make signoff        # flow from an empty build folder, views, sign-off, own checks

``make signoff`` runs ``make final handoff`` and then the same sign-off
run without ``--record`` (so ``record`` compares with ``runs/signoff.csv``)
and the own checks; it exits 1 while the own clock band fails
(section 8).

2. Sign-off with ``--record``
=============================

17:10 to 17:37 UTC (26 min 55 s), after the views were refreshed:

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

The other 21 checks passed as well (``runs/r21_closure.rst``, section 5,
lists them with the worst path of each mode, corner and check). The run
wrote 16 figures to ``runs/signoff.csv``; they equal r18e's.

3. Sign-off with ``--release``
==============================

``signoff run signoff/mummichog_eq.toml --release -j 6`` on r19, after the
recorded run and in a folder of its own (17:37 to 18:02 UTC, 25 min
33 s):

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 250 s
   PASS  slack        42 of 42 items passed, 254 s
   PASS  drc          3 of 3 items passed, 1214 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 1321 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 197 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mummichog_eq: 32 passed; not applicable: frozen, levels

Every check passed, ``record`` among them (its figures against
``runs/signoff.csv``, which r19's recorded run wrote unchanged). The
release bars leave the kit's extra decks out at this size; section 7
gives their run.

4. Figures against the targets
==============================

The targets of the specification and the project against r19 (the
README's table):

.. list-table::
   :header-rows: 1
   :widths: 22 18 42 18

   * - Target
     - Limit
     - Measured
     - Run
   * - Clock, func and shift, slow corner
     - 8.70 ns, 40.0 ns
     - setup +0.123 ns (func, slow corner), slack 42 of 42 items
     - r19, signoff
   * - Hold, slow and fast
     - >= 0
     - +0.098 ns (fast corner)
     - r19, signoff
   * - Slew and load limits
     - the kit's
     - 19 of 19 items pass
     - r19, signoff
   * - SRAM clock ahead of its registers
     - at or ahead
     - lead 0.58 to 0.86 ns on all seven SRAMs (extracted, slow corner)
     - r19, own routed check
   * - Register clock spread
     - 0.50 ns of the mean (own)
     - insertion 2.254 to 3.622 ns (mean 2.734 ns), skew 1.369 ns; 70 pins beyond the band, all late (r21 with the clock lift: 1.039 ns, 71 pins)
     - r19, own routed check
   * - Input stall, sustained 512-symbol bursts
     - 0 cycles
     - 0
     - bench ``test=workload``
   * - Tail latency
     - N + 24
     - N + 13
     - bench ``test=workload``
   * - Placed cells
     - about 32,000
     - 57,129 routed (BM_W = 6)
     - r19, own routed check
   * - Utilization
     - 52%
     - 51.8% routed (cells without fill, plus macros, over the core)
     - r19, own routed check
   * - Outline
     - about 1.6:1, fixed at RTL freeze
     - core 2365.92 x 1477.98 um (1.60:1), die 3,580,703 um2
     - r19
   * - Keep-out
     - 7% of core, no cells, no Metal1-5
     - 494.7 um square, no cells or Metal1-5 shapes
     - r19, own routed check
   * - Slice registers
     - within 2 rows and 5 um
     - worst offset 0.00 um (1,056 registers)
     - r19, own routed check
   * - Input antenna diodes
     - beside each input's first gate
     - 34 of 34 gates
     - r19, own routed check
   * - Scan
     - 8 chains, full scan
     - 8 chains, 5,085 bits shifted through the final netlist
     - r19, ``make scan-shift``
   * - Layers
     - Metal2-5 signals, no TopMetal2
     - as required
     - r19, own routed check
   * - Global-route overflow
     - 0
     - 0
     - r19
   * - Detailed-route violations
     - 0
     - 0 (after the flow's antenna rounds and the ECO's route)
     - r19
   * - DRC, LVS
     - clean
     - DRC 0 markers on the kit's main decks, LVS 11 of 11; 0 markers on the six extra decks
     - r19, signoff; extra decks on r18e's GDS (same records)
   * - IR drop, power
     - 3%
     - 0.160% worst rail, 96.6 mW
     - r19, signoff
   * - Hand-off views
     - models within 2 ps / 25 ps of flat timing
     - setup and hold within 0.1 ps, clock-to-output within 1.0 ps, LEF items pass
     - r19, ``make check-views``
   * - Coverage
     - 90% lines and branches
     - 100% / 100%
     - ``make function``
   * - Mutants
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
     - ``make function``

5. The project's own checks
===========================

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

``make check-routed``, ``make scan-shift``, ``make reset-xcheck`` and
``make check-views`` on r19. Every item passes but ``clock`` (section 8).

6. Views and their checksums
============================

The manifest of the hand-off (``views/mummichog_eq.manifest``, written by
``flow/handoff/files.sh``) as committed; GDS, netlists and SPEF stay in
the build folder (``build/flow/handoff``) and are named there only.

.. code-block:: text

   # ======================================================================
   # mummichog_eq.manifest  Hand-off files of Mummichog-EQ
   # ======================================================================
   # Generated by flow/handoff/files.sh (make handoff) from run r19.
   # Paths are relative to the hand-off folder. Refreshed with make views-refresh.
   #
   # file                                                bytes  sha256
   views/mummichog_eq.lef                                23051  832ca2913de2e2aae28385d61928161dc7d8b932f6a5b234025d04379ed08006
   views/mummichog_eq_slow_1p08V_125C.lib                56546  b9907fc422b7b32307448c5edfa2df8c3b346314dd283e6a67e84d6ea39f7573
   views/mummichog_eq_func_slow_1p08V_125C.sdc            3776  bdaa55c5cc8f6cf6a792fdb504448712ebbd4d4b4279ddb798127bc39977c026
   views/mummichog_eq_shift_slow_1p08V_125C.sdc           2541  c67ef4fee85077b8e4253099051c8c08499a19d245c1f578947e4eb4d3e66357
   views/mummichog_eq_typ_1p20V_25C.lib                  56539  d0d540a1aa227dc67a86381e6e9e0116ffc5634fc4da3f1e3e88e2769e835cfe
   views/mummichog_eq_func_typ_1p20V_25C.sdc              3769  d0b2ad80400bf9fa418f22d256061b919ea1b0da921cc46e140fa74f5387e4a7
   views/mummichog_eq_shift_typ_1p20V_25C.sdc             2534  13dac4cc48107abf5240fa56a56465517765b7662f8d7167439376c50fdf1bf0
   views/mummichog_eq_fast_1p32V_m40C.lib                56546  cf816c5e3cac04aba73aa1dddef925ce378dff9e62f4b93a2ecb444fefbcbb3e
   views/mummichog_eq_func_fast_1p32V_m40C.sdc            3776  bbbd86bfaa2f738555a311baf55638da8cc3ffb44fd0bd761c45f40f5fc67ac3
   views/mummichog_eq_shift_fast_1p32V_m40C.sdc           2541  4a1293c18e35fab131f3d4bf0a34e72c42969a4e681f4cd43f8ae77d9281f05f
   mummichog_eq.gds                                   85740404  e1f0fa6ce5c31a70ebeace64a5834bca114e0170e67fe995805a834b73e003df
   mummichog_eq.v                                      6582739  e9846a0585e6e9ba2475a98a849098af39dfaeda214db8bfc1e48110fd16e4a9
   mummichog_eq_pg.v                                   8287554  3a0f393122290d1351a09142d081bb0874c00d570e640ab794538f11815b6bbd
   mummichog_eq_slow_1p08V_125C.spef                  67399084  fab040e5ed96b5630f0bc129d106a0a1fa3f8b0e75579aae1d02d8f2b0ce99fc
   mummichog_eq_typ_1p20V_25C.spef                    67399081  44614dc23487c3a84d93acbf2104a5a82f570b3c78c195191f356d85bf96b34a
   mummichog_eq_fast_1p32V_m40C.spef                  67399084  d773f8d8b5ab8d37cec795483ea4ce810302816453a55e775a6dbc33c57ef07f
   slice_place.tcl                                        6620  f3c3392eb597d1d3ee77e557bb5d1f28d946d25451a79e4a255831591e4f654d
   slice_sites.tsv                                       75271  297608fd1524b6d50086bb7c044ae42c816b0174bf5bad80338e00e9f40d1d07
   scan_chains.tsv                                      211513  481d9bbc36eb397fc1287aafe2bf80fbc1ecffaeb59757f7645d4825982eef8b
   scan_summary.tsv                                        963  baeb5e1e7cbf7a28d554ff2bcf50154bd6d2f7aca7750dc4fde75aa07ee809d5

7. DRC with the kit's extra decks
=================================

``signoff run signoff/mummichog_eq_extra.toml --only drc -j 8`` ran on
r18e's GDS (13:21 to 17:00 UTC, 3 h 38 min, beside r19's and r21's
runs), which holds the same 9,027,872 records as r19's GDS once their
dates are set aside (section 1 of ``runs/r21_closure.rst``). Every deck
ended:

========  ==========  ===========  =======
Deck      Started     Time (s)     Markers
========  ==========  ===========  =======
extra0    13:29:23    7,705.1      0
extra1    13:29:23    1,144.0      0
extra2    13:29:23    1,124.4      0
extra3    14:08:51    1,211.5      0
extra4    13:29:23    12,653.0     0
extra5    13:48:31    781.7        0
front     14:01:37    (main deck)  0
back      13:48:11    (main deck)  0
wells     13:58:14    (main deck)  0
========  ==========  ===========  =======

.. code-block:: text

   PASS  drc          3 of 3 items passed, 13099 s
   SIGNOFF PARTIAL mummichog_eq_extra (not signed off): 1 passed; not run: ...

The tool's notes: the SRAM macros are black boxes (the kit's), and density
was not checked. On the earlier attempts (r11, r18e) decks had been
stopped before they ended; this is the first run in which all six ended.

8. Open items and known limitations
===================================

* **Register clock band (own target, open).** 70 register clock pins of
  r19 lie beyond 0.50 ns of the mean, all late; skew 1.369 ns. They are
  word-gate registers placed across the monitor keep-out from the rest
  of their word and ``u_buf.alpha_q`` registers, at the ends of long
  branches (``runs/r21_closure.rst``, section 2). The clock lift step
  took run r21 to 71 pins beyond the band by at most 0.041 ns (skew
  1.039 ns), and is off because r21's route-step ECO failed. Listed in
  ``signoff/pending``; ``make check-routed`` and so ``make signoff`` exit
  1 on it. Sign-off's own clock checks (slew, skew at the port registers)
  pass.
* **Route-step ECO (weakness, found in r21).** The ECO's
  ``repair_design`` sizes buffers on the nets that it creates without
  wire load, since those nets carry no parasitics: in r21 it put
  ``sg13g2_buf_1`` on two enable nets with loads 1.1 mm apart and setup
  ended at -1.230 ns. r19's ECO did not meet the case (0 nets over a
  limit after its route); a later change of the placement can.
* **Cell count.** The plan's about 32,000 placed cells is not met:
  57,129 routed at BM_W = 6, the smallest width that the specification
  allows (``runs/r01_first_synthesis.rst``).
* **Memory test.** The SRAMs' BIST ports are tied off, so the memories
  have no test path inside the block (integration notes, section 9).
* **Mutants.** Sign-off's mutant bars are met (28 of 30, 19 of 20); the
  survivors change no port, as the verification plan lists (section 5).
* **Extra DRC decks.** ``signoff run --release`` leaves them out at this
  size; they were run once on r18e's GDS, whose records equal r19's
  (section 7), not on r19's file itself.
* **Views.** r19's views come from a second ``make handoff`` at
  ``8729110``; the first, at ``703d322``, differed only in the GDS's
  dates and so in its manifest digest.
