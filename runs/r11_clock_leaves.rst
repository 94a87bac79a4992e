.. ======================================================================
.. r11_clock_leaves.rst  Clock leaves, sign-off parasitics, routed ECO
.. ======================================================================

=====================================================
r11: clock leaves, sign-off parasitics and routed ECO
=====================================================

1. What r10 showed
==================

The r10 sign-off reading (``r10_signoff.rst``) left three checks open.
Their causes were read from the final database and the extracted SPEF:

* Clock-pin slew (997 ps at typical against 150 ps, 102 pins). The tree
  builder clusters the sinks of a clock net only above 200 sinks. The word
  gates of the branch-metric units (64 registers each, spread over about
  860 x 745 um) and the stage and capture gates fall below that, so each
  H-tree leaf drove up to 8 registers wherever they lay: one leaf net
  joined registers 540 um apart, with a buffer 300 um away, and routed to
  0.52 pF (16 antenna diodes on it). The same nets made the hold misses:
  the capture clock of ``u_bmu_bwd.centroids[303]`` came 1.02 ns late.
* Setup (-0.621 ns). The flow's estimates gave each corner the same wire
  capacitance and 2 ohm a via cut. Sign-off extracts with the kit's
  OpenRCX rules, 20 ohm a cut, and scales capacitance by 1.12 at the slow
  corner and 0.88 at the fast one. On 912 sampled r10 nets the extracted
  typical capacitance was 0.183 fF/um against the platform's 0.173. The
  worst path ended in a ``nand2_1`` driving 188 fF (1.75 ns edge) that
  global-route repair had judged within its limits.
* Slew on 9 pins (3.04 ns at the test enables of the forward clock
  gates). The SDC that the clock-tree stage writes holds ``scan_en`` and
  ``test_mode`` at 0, and repair_design skips constant nets, so the
  scan-enable tree kept a ``buf_1`` driving 0.43 pF.

2. Changes (commit ``43c7cd2``)
===============================

* ``flow/clock_leaves.tcl`` in the clock-tree hook: the sinks of a clock
  net spread over more than 250 um are grouped (up to 8 within 70 um) and
  each group over 60 um from the driver gets a buffer at its centre. On
  the r10 tree, with placement estimates at typical, clock pins over
  150 ps fell from 108 (worst 342 ps) to none (worst 103 ps).
* ``flow/rc_signoff.tcl``: wire capacitance x1.19 at slow and x0.93 at
  fast (1.06 for the extraction, times sign-off's scale), 20 ohm via
  cuts, read by the clock-tree repair and at global route.
* Global-route repair_design runs with the test pins free.

3. Run r11 (base flow, 5 threads)
=================================

Restarted from the r10 placement. Figures from the stage logs:

============================  ===============================================
Stage                         Result
============================  ===============================================
Clock tree                    384 leaf buffers on 186 nets; 119 tree buffers
                              moved to their sinks' side of an SRAM
Repair after the tree         func setup -0.87 to +0.002 ns (slow, placement
                              estimates); 406 hold buffers, hold +0.060 ns
Global route                  0 overflow; repair_design 572 buffers on 387
                              nets (491 slew, 193 load misses); setup 395
                              endpoints to 0.000 ns (21 min)
Detailed route                0 violations (1 h 23 min)
Final database                56,598 cells, 52.7% utilization
============================  ===============================================

Sign-off timing of the base r11 database (``signoff run --only timing``,
``build/signoff_r11t``):

.. code-block:: text

   PASS  clocks      slew/func/typ_1p20V_25C: 145.78 ps (at most 150); 0 of 4949 pins over
   PASS  parasitics  corners  constrained  exceptions  sdc
   FAIL  slack       setup/func/slow: -0.63905 ns, u_cstore.u_sram.u_macro/A_DOUT[62]
                     to u_bmu_fwd.centroids[510]; 35 of 10474 endpoints miss, 5.124 ns in all
                     hold/func/slow: -0.48459 ns, u_bmu_bwd.centroids[199]/Q to
                     u_bmu_fwd.centroids[330]/SCD; 53 endpoints (89 at fast, -0.373 ns)
   FAIL  electrical  fanout4596/X 718.7 fF (at most 600); wire4597/A 2.766 ns (at most 2.507)

Clock-pin slew is met. The total negative setup slack fell from 29.5 ns
(r10) to 5.1 ns. The worst hold path's capture clock passes a level-4 net
of a forward word gate that carries 543 fF to three leaf buffers placed by
``clock_leaves.tcl`` far from the H-tree tap; the leaf buffer's input edge
costs 0.87 ns. The project's routed check on the base database passed
utilization (52.7%), slices, keep-out, layers and TopMetal2 and failed
the clock band: insertion 2.528 to 3.825 ns (mean 2.920 ns), skew
1.297 ns, 54 pins beyond 0.50 ns of the mean.

4. Sign-off of the base r11 database
====================================

``signoff run`` with every check but drc and lvs (``build/signoff_r11a``,
-j 4) and, in a run of its own on the same files, drc and lvs
(``build/signoff_r11d``):

.. code-block:: text

   PASS  lock design bench coverage mutants gatesim size equiv rtl structure
         crossings placement macros grid routing antenna power ir corners
         parasitics constrained exceptions sdc goals; lvs (11 of 11)
   PASS  clocks    (its one failing item was the r10 pending row, since removed)
   OPEN  slack     setup -0.63905 ns, hold -0.48482 ns (as above)
   OPEN  electrical fanout4596/X 718.7 fF; wire4597/A 2.766 ns
   OPEN  record    no row in runs/signoff.csv
   N/A   frozen rebuilt levels faults

   ir: 0.15008 % VDD, 0.16958 % VSS; power 95.97 mW (clock 13.81, SRAMs 34.07)
   coverage 100 % lines (451), 100 % branches (190); mutants 28 of 30, 19 of 20
   figures: placed_cells=56598 cell_area_um2=850137 utilisation_pct=52.67
            wire_length_um=4637867 router_violations=0 clock_slew_ps=145.78

The project's own checks on the same database: scan shift through all 8
chains of the final netlist passes (5,085 bits), and the four-state reset
simulation passes (``make scan-shift``, ``make reset-xcheck``).

5. Routed ECO stage (trial)
===========================

``flow/eco.tcl`` (``make eco``, removed after r12e, see
``r12e_route_eco.rst``) worked on the final database: it extracts
it with the kit's OpenRCX rules and sign-off's cut resistances, writes the
SPEF at sign-off's capacitance scales for each corner and reads them back
(its reading of r10 and r11 equalled sign-off's: -0.621/-0.411 ns and
-0.639/-0.485 ns), then edits, routes and extracts again.

On r11 it added 204 repeaters half way to clock leaf buffers over 250 um
from their driver, 34 buffers for one slew, 21 fanout and 4 load misses,
resized 32 cells for setup (49 endpoints; +0.051 ns in its own reading,
with the changed nets not yet extracted) and added 76 hold buffers (120
endpoints, +0.031 ns).

Routing the changes was the hard part. Three ways were tried:

=====================================================  ==========================================
Trial                                                  Detailed router's first pass
=====================================================  ==========================================
r10: new global route of every net, changed nets'      717,961 violations (run stopped)
wires removed
r10: as above, guides of nets with wires dropped       721,321 violations, mostly shorts
                                                       (stopped)
r11: flow's own guides kept for unchanged nets, new    202,859 at 30%, 597,418 at 80%
guides for changed ones, changed wires removed         (stopped)
=====================================================  ==========================================

In a new session the detailed router reads the stored wires (it rejected
some at the SRAM pins and ports with DRT-1010, non-orthogonal wire) but
routes every guided net again beside them. The stage now removes every
signal wire and routes the whole block on the kept and new guides, as the
flow's own detailed route does (about 85 minutes here).

The whole-block route of the ECO'd r11 database converged: 0 violations
after 5 iterations, then two antenna rounds (45 and 4 violations, each
routed again to 0). The stage's own extraction of the result (the same
rules and scales whose reading of the input equalled sign-off's) gives:

.. code-block:: text

   ECO timing before   setup -0.639 ns   hold -0.485 ns   TNS -5.124 ns
   ECO timing after    setup -1.038 ns   hold -0.233 ns   TNS -31.977 ns

Hold improved, but setup is worse than before the ECO: the repair was
judged with the changed nets unextracted and the whole block was routed
again, so every net's wiring changed. The ECO result is not used; its
database was not judged by the sign-off command. Next: keep the base
routing (a router that takes up stored wires, or changes limited to what
the flow's own stages can route), and move the trunk repeaters into the
clock-tree hook so that the base flow carries them.

6. DRC of the r11 GDS
=====================

``signoff run --only drc,lvs`` on r11's final GDS, with ``decks.extra_rules
= false`` (the sign-off command's setting for blocks of over 10,000 cells,
as at a release; it notes on every run that the extra rules were not run):

.. code-block:: text

   PASS  lvs   11 of 11 items passed, 1275 s
   drc         3 of 4 items passed, 1338 s   (front, back and wells decks:
               0 markers; the failing item was the stale pending row)
   note: the kit's extra rules were not run
   note: density was not checked

An earlier run of the same GDS with the extra rules (build/signoff_r11d)
found 0 markers in the front, back, wells and five of the six extra
decks (the longest took 2 h 35 min on one thread); the sixth had not
ended after 2 h 55 min when the session stopped. The extra rules remain
unjudged.
