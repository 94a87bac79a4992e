.. ======================================================================
.. release_1_1.rst  Release record of Mummichog-EQ 1.1
.. ======================================================================

==============================
Mummichog-EQ release 1.1
==============================

1. What the release is
======================

Release 1.1 is commit ``2616141``, which first carried this record; the
later commits change only this record and the README. Its layout is
run r24, and its
figures are r24's sign-off reading. It is the first revision of release
1.0 (commit ``40c980c``, run r19): the RTL (frozen from ``73ef0fc``) and
the outline of specification section 9 are unchanged, and the clock
structure, the route step, the fill and the hand-off netlists are new
(design review, section 4, R1 to R8).

* Layout: run r24, commit ``c721607`` in a clean checkout, ``make signoff
  SIGNOFF_CONFIG="signoff/mummichog_eq.toml --record"`` from an empty
  build folder on 14 threads (``NUM_CORES`` in ``flow/config.mk``), 04:21
  to 07:09 UTC on 2026-12-27 (GDS at 06:18). The release commit's flow
  scripts give the same layout: the later commits change comments of
  ``flow/clock_band_trim.tcl`` and no other flow file.
* Views: written by that run (``make handoff``, label r24), then ``make
  views-refresh integration-tables``; the committed views (``views/``) and
  the integration notes' generated tables are these (``f5393da``).
* Sign-off: the ``--record`` run inside ``make signoff`` (section 2), then
  ``signoff run signoff/mummichog_eq.toml --release -j 8`` on r24 with
  the committed views and figures (section 3); the project's own checks
  (section 5).

To reproduce from a clean checkout, with the tools of the README:

.. code-block:: text

   make signoff        # flow from an empty build folder, views, sign-off, own checks

On the release commit this runs the same sign-off without ``--record``,
so that ``record`` compares with ``runs/signoff.csv``, and ``rebuilt``
compares the fresh views with the committed ones. ``make signoff`` on
commit ``5c3d9ce`` (the release commit and the README's line naming it) in
r24's build folder, 08:03 to 08:59 UTC, exited 0: the flow's stages were
up to date (ORFS did nothing but copy the merged GDS again), the views
were written again, sign-off ended ``SIGNOFF PASS mummichog_eq: 32
passed; not applicable: frozen, levels`` (``rebuilt`` 11 of 11,
``record`` 18 of 18, ``faults`` 12 of 12), and every own check passed.
It was not run from an empty build folder on the release commit
(section 8).

To rebuild release 1.0: ``git checkout 40c980c`` and ``make signoff`` in
a clean checkout with an empty build folder (the layout of r19; its
target exits 1 on the own clock band, as ``runs/release_1_0.rst`` says).

2. Sign-off with ``--record``
=============================

The sign-off run of ``make signoff`` on r24, 06:24 to 07:05 UTC
(``runs/r24_closure.rst``, section 4): 29 checks passed; ``rebuilt``
failed because r23's views were still committed, and ``clocks`` failed
only on r23's pending row, whose item now passes (port skew 0.317 ns,
at most 0.5 ns). The run wrote 16 figures to ``runs/signoff.csv``.

3. Sign-off with ``--release``
==============================

``signoff run signoff/mummichog_eq.toml --release -j 8 --out
build/signoff_release`` on r24 at commit ``f5393da`` (r24's views and
figures committed, no pending row, the routed check's clock fault added),
07:09 to 07:57 UTC (47 min 45 s; a clean-clone ``.ci/run`` of the same
commit ran beside it until 07:35):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 246 s
   PASS  slack        42 of 42 items passed, 249 s
   PASS  clocks       10 of 10 items passed, 397 s
   PASS  ir           2 of 2 items passed, 1231 s
   PASS  lvs          11 of 11 items passed, 1553 s
   PASS  drc          3 of 3 items passed, 2108 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  routing      6 of 6 items passed, 2544 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 306 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mummichog_eq: 32 passed; not applicable: frozen, levels

The other 20 checks passed as well (design, bench, size, structure,
placement, coverage, antenna, crossings, equiv, parasitics, corners,
grid, exceptions, constrained, sdc, macros, gatesim, power, mutants,
rtl). ``rebuilt`` found the committed views equal to r24's, ``record``
found r24's figures equal to ``runs/signoff.csv``, and ``faults`` ran
12 planted faults, the routed check's clock band (``routed_clock_late``)
among them, each failing its own check while the clean copy passes. The
release bars leave the kit's extra DRC decks out at this size (section
8).

4. Figures against the targets
==============================

The targets of the specification and the project against r24 (the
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
     - setup +0.113 ns (func, slow corner), slack 42 of 42 items
     - r24, signoff
   * - Hold, slow and fast
     - >= 0
     - +0.092 ns (fast corner)
     - r24, signoff
   * - Slew and load limits
     - the kit's
     - 19 of 19 items pass
     - r24, signoff
   * - Port registers near the mean clock
     - within 0.5 ns (sign-off, with macros)
     - 0.317 ns at most (67 port registers, func, slow corner)
     - r24, signoff
   * - SRAM clock ahead of its registers
     - at or ahead
     - lead 0.69 to 0.92 ns on all seven SRAMs (extracted, slow corner)
     - r24, own routed check
   * - Register clock spread
     - 0.50 ns of the mean (own)
     - insertion 2.417 to 3.276 ns (mean 2.872 ns), skew 0.859 ns; 0 pins beyond the band (r19: 70, r23: 8)
     - r24, own routed check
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
     - 56,227 routed without fill and decap (BM_W = 6)
     - r24, own routed check
   * - Utilization
     - 52%
     - 51.2% routed (cells without fill and decap, plus macros, over the core)
     - r24, own routed check
   * - Decoupling
     - free sites
     - 103,813 decap cells, 1.27 mm2, about 4.75 nF, 0.078 mW leakage
     - r24
   * - Outline
     - about 1.6:1, fixed at RTL freeze
     - core 2365.92 x 1477.98 um (1.60:1), die 3,580,695 um2
     - r24
   * - Keep-out
     - 7% of core, no cells, no Metal1-5
     - 494.7 um square, no cells or Metal1-5 shapes
     - r24, own routed check
   * - Slice registers
     - within 2 rows and 5 um
     - worst offset 0.00 um (1,056 registers)
     - r24, own routed check
   * - Input antenna diodes
     - beside each input's first gate
     - 34 of 34 gates
     - r24, own routed check
   * - Scan
     - 8 chains, full scan
     - 8 chains, 5,085 bits shifted through the final netlist
     - r24, ``make scan-shift``
   * - Layers
     - Metal2-5 signals, no TopMetal2
     - as required
     - r24, own routed check
   * - Global-route overflow
     - 0
     - 0
     - r24
   * - Detailed-route violations
     - 0
     - 0 (after the flow's antenna rounds, the ECO's route and the decap pass)
     - r24
   * - DRC, LVS
     - clean
     - DRC 0 markers on the kit's main and extra decks, LVS 11 of 11, decap cells included
     - r24, signoff
   * - IR drop, power
     - 3%
     - 0.211% worst rail, 96.2 mW (clock tree 14.5 mW)
     - r24, signoff
   * - Hand-off views
     - models within 2 ps / 25 ps of flat timing
     - every item passes; both netlists equal to the database (160,047 and 56,234 instances)
     - r24, ``make check-views``
   * - Coverage
     - 90% lines and branches
     - 100% / 100%
     - ``make function``
   * - Mutants
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
     - ``make function``

The before-and-after table against r19 (clock tree, hold cells, power,
slack per mode and corner with the worst paths, decap, utilization) is
section 5 of ``runs/r24_closure.rst``.

5. The project's own checks
===========================

``make check-routed``, ``make scan-shift``, ``make reset-xcheck``, ``make
check-views``, ``make clock-report`` and ``make hold-report`` ran inside
r24's ``make signoff``, and every item passed (their lines are in section
4 of ``runs/r24_closure.rst``). The routed check's clock band: 4,949
register clock pins, insertion 2.417 to 3.276 ns about a mean of
2.872 ns, skew 0.859 ns, 0 pins beyond 0.50 ns of the mean.

6. Views and their checksums
============================

The manifest of the hand-off (``views/mummichog_eq.manifest``, written by
``flow/handoff/files.sh``) as committed; GDS, netlists and SPEF stay in
the build folder (``build/flow/handoff``) and are named there only.

.. code-block:: text

   # file                                                bytes  sha256
   views/mummichog_eq.lef                                23051  cad1d2de39bd7be475810c968e1fc9c83cca4ea76dcd5d031e0e24c5a4c9ed4e
   views/mummichog_eq_slow_1p08V_125C.lib                56546  70bf538b6a9bf1f65d1f4855e3bc5dec82dadf3adeaad65bc4c306fd67210b65
   views/mummichog_eq_func_slow_1p08V_125C.sdc            3776  ff1c17edb70cffc6c287172c6b507ab7832c9601ba2214126453bb9041b5012b
   views/mummichog_eq_shift_slow_1p08V_125C.sdc           2541  bfa54334c9fd8097bc57416529ccdde67a0b583f34530c473c72588e67ecaf63
   views/mummichog_eq_typ_1p20V_25C.lib                  56539  1970658ce5e79731bd732058d2563c5fa805fd0f15900426c556d975df8af6b3
   views/mummichog_eq_func_typ_1p20V_25C.sdc              3770  058d672d67dce02f725ca01359c42c8ab1d2754bf95215bd93c07a8483bead1c
   views/mummichog_eq_shift_typ_1p20V_25C.sdc             2535  4312cead02683f82385f191e444b3e7ff5b205ddc22b48f5374a5055b1e4beb6
   views/mummichog_eq_fast_1p32V_m40C.lib                56547  e62071d8d8b3a2d1003024c0cb34f510cf03a30219677327da1bf79c1b2e83c2
   views/mummichog_eq_func_fast_1p32V_m40C.sdc            3776  8afcfd0e46e2e4bf21deddc1d755435d4893a103ebb5f034d5e52285707cfa70
   views/mummichog_eq_shift_fast_1p32V_m40C.sdc           2541  24299cf1a60013528a668c24b653881204857b174e5b6018fbeed5794728747d
   mummichog_eq.gds                                   68025440  4c68f89268ee7dee6703f198ca32b0633ee28adc2aab3dfc835ed019eeae03fb
   mummichog_eq.v                                      6526426  699fd5d57a29625d179ca298339b52ca97d9895d12bc8d0d2f84460fb390588f
   mummichog_eq_pg.v                                  14276620  aa5fc64607a6801130096626458e8f723ab169a4337ac0e69a94ee7c5a4bec33
   mummichog_eq_slow_1p08V_125C.spef                  60108611  a45f3bd5188be0027101b72bb0beb1b8c8bc3202820e18e6e836b8f3945b7189
   mummichog_eq_typ_1p20V_25C.spef                    60108608  fa8cbeea3baccf8061cdec8746f79a481eda0c55e4e7ea2a52e0862bcab1b5cf
   mummichog_eq_fast_1p32V_m40C.spef                  60108611  2aaf66e860b45e251db15d0ace4f3ebbb8c914d3ebe51c6703b35175b3fcdf18
   slice_place.tcl                                        6620  f3c3392eb597d1d3ee77e557bb5d1f28d946d25451a79e4a255831591e4f654d
   slice_sites.tsv                                       75271  297608fd1524b6d50086bb7c044ae42c816b0174bf5bad80338e00e9f40d1d07
   scan_chains.tsv                                      211513  481d9bbc36eb397fc1287aafe2bf80fbc1ecffaeb59757f7645d4825982eef8b
   scan_summary.tsv                                        963  baeb5e1e7cbf7a28d554ff2bcf50154bd6d2f7aca7750dc4fde75aa07ee809d5

The supply netlist (``mummichog_eq_pg.v``) holds every cell whose
subcircuit in the kit's CDL holds a device, decap cells and antenna
diodes among them (160,047 instances); only the empty fill cells stay
out (integration notes, section 2).

7. Changes from release 1.0
===========================

* Clock gates: each placed group of a gate's registers has a copy of the
  gate beside it (141 copies, 198 gates); the tree builder clusters gates
  within 120 um and balances levels; tree buffers 100 um apart; SRAM
  clock chains spread along their way (specification section 2.1).
* Route step: the ECO trims the routed clock band before any repair
  (``flow/clock_band_trim.tcl``), keeps nets over the fanout limit by
  their antenna diodes alone out of ``repair_design``, estimates every
  net that it makes, and fills the free sites with decap cells at its
  end (``flow/drt_eco.tcl``, ``flow/decap_fill.tcl``).
* Hand-off: the supply netlist holds every cell with a device; the views
  check compares both netlists with the database.
* Reports: ``make clock-report`` (tree by level and kind, its share of
  power), ``make hold-report`` (hold cells by path class), ``make
  eco-replay`` (the ECO up to the router on its saved database).
* Sign-off's fault list holds planted faults for every item of the
  routed check, the clock band among them, and for the supply netlist.

8. Open items and known limitations
===================================

* **Cell count.** The plan's about 32,000 placed cells is not met:
  56,227 routed at BM_W = 6, the smallest width that the specification
  allows (``runs/r01_first_synthesis.rst``).
* **Extra DRC decks.** ``signoff run --release`` leaves them out at this
  size. After the release they were run on r24's GDS with ``make drc-extra``
  (section 9): 0 markers.
* **make signoff from an empty build folder on the release commit.** Not
  run (about 2 h 50 min). From an empty folder on r24's own commit it
  failed ``rebuilt`` and ``clocks`` only on the records of that commit,
  which the release commit carries as r24 made them; on the release
  commit in r24's build folder it exited 0 (section 1).
* **Memory test.** The SRAMs' BIST ports are tied off, so the memories
  have no test path inside the block (integration notes, section 9).
* **Mutants.** Sign-off's mutant bars are met (28 of 30, 19 of 20); the
  survivors change no port, as the verification plan lists (section 5).
* **Clock power.** The tree is 29% smaller than r19's but draws the same
  power (14.52 against 14.28 mW): the mean insertion is 0.13 ns longer
  and the 141 gate copies switch with the clock.
* **Band margin.** The latest register lies 0.404 ns after the mean and
  the earliest 0.455 ns before it; the trim acts only on the late side.

9. Extra DRC decks after the release
====================================

``make drc-extra`` was run on r24's GDS (``6_final.gds``, sha256 starting
``dc66ecfd113cb588``, decap cells included) after the release, with
sign-off 1.6d and ``-j 8``. It ran the kit's main decks and its six extra
decks, 862 KLayout rules in all, in 3,854 s, and found no marker. The two
SRAM macros are black boxes to the decks, and density is not checked.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3854 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

Each of the nine marker databases (front, back, wells and extra0 to
extra5) holds no item. No cause is therefore carried into the next
release's layout.
