.. ======================================================================
.. r10_global_route.rst  Floorplan and placement trials at global route
.. ======================================================================

=============================================
r10: global route of the facing pairs
=============================================

1. Trials
=========

Run r10 moves every SRAM pair 40.32 um in from its side core edge and keeps
that channel free of cells, so that each pair band opens at both ends. The
pairs of slices 1 and 2 change places, because slice 2 holds the sample for
the backward branch metrics. ``PLACEMENT_GROWTH`` is 1.19 (r09), which gives
a core of 2337.60 x 1462.86 um. From this floorplan, seven trials were taken
through placement, the clock tree and global route, each in a build folder
of its own and with the RTL and synthesis of r09. Each was judged by the
overflow in the congestion reports of the global router's extra iterations
and stopped once it was clear that it would not converge.

================  ===========================================================
Trial             Change against the floorplan above
================  ===========================================================
A                 none
B                 soft blockage over each pair band
E                 backward slice array beside the forward one, above the
                  keep-out
F                 as E, and a 50 um placement blockage along the middle of
                  each band
G                 as E, with routability-driven global placement
K                 as G, forward array in the middle column under the
                  backward array, which moves to the north edge
L                 as G, forward array in the middle column, backward array
                  where it was
M                 as G, with global-route adjustments of 0.50, 0.35, 0.10
                  and 0.10 on Metal2 to Metal5 (0.65, 0.50, 0.15, 0.15
                  before)
================  ===========================================================

The table gives the total overflow and, after the slash, the part of it on
gcells of no capacity, after each fifth extra iteration. A dash means that
the trial had been stopped.

=====  =============  =============  =============  =============  =============
Trial  5              10             15             20             25
=====  =============  =============  =============  =============  =============
A      14,776/12,590  3,688/3,060    3,355/2,762    2,272/1,520    3,188/2,605
B      16,249/13,467  12,478/10,412  12,288/10,474  11,996/10,394  \-
E      13,322/11,278  3,115/2,042    2,865/1,956    2,005/882      3,640/2,793
F      2,896/1,894    980/561        8,868/8,156    9,891/8,966    10,893/9,977
G      11,306/10,145  1,595/1,187    1,156/793      605/48         706/475
K      24,966/22,930  25,845/24,379  28,565/27,159  30,875/29,526  \-
L      13,056/11,328  10,192/9,264   3,503/2,721    3,641/2,919    4,528/4,035
M      6,925/6,332    49/3           3/0            0 (final)      \-
=====  =============  =============  =============  =============  =============

2. Diagnosis
============

In A, about 30 nets still crossed each of ``u_bank_b0`` and ``u_bank_b2``
from top to bottom. The nets on those gcells belong to the forward and
backward clusters (``beta``, ``bwd_bm``, ``u_bmu_bwd.centroids``) and to the
read capture, whose cells the placer had put in the pair bands. A band with
a soft blockage (B) pushes the capture registers and the tie cells to its
mouth, and the mouths then overflowed by up to 5,300.

Routability-driven placement (G) moved that logic out of the bands. Its
remaining overflow lay in the passage between the keep-out and
``u_bank_b0``, through which all traffic between the forward cluster and
the rest of the block runs, and it restarted twice after taking the
non-default rule off clock nets. With the forward array in the middle
column (K and L), the forward cluster was pulled across the macros and the
overflow grew. Lighter adjustments (M) give the passage about a third more
horizontal capacity, and global routing converged.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          292951        122646           41.87%             0 /  0 /  0
   Metal3          477389        236912           49.63%             0 /  0 /  0
   Metal4          540713        140352           25.96%             0 /  0 /  0
   Metal5          606181        155802           25.70%             0 /  0 /  0
   Total          1917234        655712           34.20%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:02:58

3. Decision
===========

Trial M is the flow from r10 on (commit ``7687e44``): channels beside the
pairs, backward array beside the forward array, routability-driven
placement and the lighter adjustments. Its placed design passed the
placed-design check at 50.5% utilization. Trial M ran on 5 threads, and
``NUM_CORES`` is pinned to 5 so that the flow repeats it.

4. Main run
===========

The main run of r10 repeated trial M from the floorplan with the committed
scripts (the power-grid database was identical byte for byte) and took it
further. Three faults came up on the way.

- The flow's repair at global route first repaired setup to +0.002 ns and
  then hold, whose misses read up to -0.70 ns with global-route parasitics.
  Its buffers at the SRAM data pins overflowed the incremental route that
  followed, and the stage stopped after 41 minutes (GRT-0232).
- The hold misses came from the clock tree. The builder had left the whole
  subtree of a read-capture clock of ``u_bank_b0`` (15 buffers) about
  200 um south of the macro, while the gate and the 64 registers stand in
  the band north of it. Routed round the macro, the gate's output net read
  0.205 pF with a 1.30 ns edge, and the capture registers' hold -0.80 ns.
  ``flow/clock_sides.tcl`` now moves every tree buffer whose sinks lie
  mostly across an SRAM from it to the centre of those sinks before the
  repair (119 buffers), and none is left across a macro afterwards.
  ``-obstruction_aware`` did not change the tree.
- With the flow's repair skipped and a repair hook after global route, the
  hook stopped with EST-0104 (inconsistent parasitics) after the antenna
  step. The flow's repair now runs with its timing helper held to setup
  (``flow/grt_setup_only.tcl``, since replaced by ``flow/grt_repair.tcl``),
  and hold is repaired on the clock tree
  only.

The clock-tree database of the main run was timed in each mode and corner
with placement parasitics (``make cts-timing``), as the table shows.

======  ======  ===============  =========  ===============
Mode    Corner  Setup WNS (ns)   TNS (ns)   Hold WNS (ns)
======  ======  ===============  =========  ===============
func    slow    -0.026           -0.026     +0.060
func    fast    +2.617           0.000      +0.055
shift   slow    +25.303          0.000      +0.060
shift   fast    +27.782          0.000      +0.055
======  ======  ===============  =========  ===============

The tree has 2,102 ``sg13g2_buf_8`` (45,667 um2) and the stage added 376
hold buffers. Global routing converged with no overflow, and its repair
left setup at +0.003 ns with global-route parasitics, at 55,940 cells and
52.2% utilization.
