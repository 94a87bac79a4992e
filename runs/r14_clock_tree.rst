.. ======================================================================
.. r14_clock_tree.rst  SRAM clock branches and tree balance on the fixed outline
.. ======================================================================

===========================================================
r14 and r14u: SRAM clock branches and tree balance
===========================================================

Runs r14 and r14u are the first placements on the fixed outline of the
specification (section 9), made to judge the clock-tree changes at the
clock-tree stage and at global route before the release run. r14 was
synthesized and placed on 10 threads. r14u is r14's placement with the
tree stage run again on 4 threads. Neither is a release run, and their
stages after the tree are previews only. Figures are at the slow corner
with the flow's parasitics (placement or global route) unless stated.

1. SRAM clock branches (r14)
============================

In r12a the tree builder put the seven SRAM clock pins and the 57 clock
gates on one tree and balanced each SRAM pin with a chain of delay
buffers, up to 14 on the centroid store. The SRAMs were then clocked about
0.85 ns after the registers that launch into them. Read from r12f's
extracted database, the SRAM clock stood 0.03 to 0.54 ns after the mean of
its launch registers, and the worst read-path slack was +0.391 ns at the
centroid store, whose capture registers were themselves late.

From r14 the SRAM pins leave the clock net before the tree is built
(``flow/sram_clock_off.tcl``) and each gets a branch from a buffer beside
the ``clk`` pin (``flow/sram_clock.tcl``), lengthened until the SRAM clock
arrives 0.80 ns ahead of the mean clock of its registers.

.. code-block:: text

   [INFO FLW-0973] u_buf.u_bank_a0.u_macro: clock at 2.346 ns through 18 buffers, target 2.387 ns (170 registers at 3.187 ns mean, lead 0.80 ns)
   [INFO FLW-0973] u_cstore.u_sram.u_macro: clock at 2.397 ns through 14 buffers, target 2.400 ns (812 registers at 3.200 ns mean, lead 0.80 ns)

The table compares the tree stage's hold repair, with the scan pins free,
before and after.

=================================  ==========  ==========
Tree stage                         r12a        r14
=================================  ==========  ==========
worst hold before repair (ns)      -1.04       -0.42
endpoints below the hold margin    550         377
hold buffers inserted              419         369
=================================  ==========  ==========

The remaining hold buffers sit mostly on register paths between branches
of the tree that arrive far apart, which is the spread below.

2. Spread of the register clock (r14)
=====================================

At the tree stage r14's register clock pins arrived from 2.722 to
3.856 ns (mean 3.187 ns), and 39 lay over 0.5 ns after the mean. The
latest, ``u_bmu_fwd.centroids[339]``, had two stages in front of its word
gate and two behind it that the leaf script had added after the builder
balanced the tree: a repeater and a leaf buffer on the gate's input
(0.28 ns), and behind the gate a repeater driving 91 fF (0.286 ns) and a
leaf buffer. Its neighbours on the same gated net hung on the net
directly.

r14's global route with the flow's repair rounds stopped with GRT-0116
(congestion after the last incremental route). Before that its hold round
had left -0.42 ns at ``u_bmu_bwd.centroids[309]/SCD`` (RSZ-0064), where
global-route parasitics put the capture clock of the backward centroids
1.5 ns after the forward ones that launch into them.

3. Clock wires on Metal4 and Metal5
===================================

The flow let clock nets use Metal2 to Metal5, and placement parasitics
price clock wire at Metal2's resistance. r14's tree database was routed
globally in a session of its own with each setting (no repair), and read
with global-route parasitics.

=====================================  ==============  ==============
Clock routing layers                   Metal2-Metal5   Metal4-Metal5
=====================================  ==============  ==============
register clock mean (ns)               3.423           3.119
spread, earliest to latest (ns)        1.725           1.336
registers over 0.5 ns after the mean   73              24
registers over 0.5 ns before the mean  25              0
worst hold, after the tree's repair    -0.27           -0.29
=====================================  ==============  ==============

Clock nets are routed on Metal4 and Metal5 from r16
(``flow/routing_layers.tcl``). The floorplan stage stores the setting in
the database, so a run picks it up only from its floorplan.

4. Equal stages and trimmed balancing buffers (r14u)
====================================================

Two changes were made to the tree stage (``flow/cts_repair.tcl``):

* A clock net that gets leaf buffers or repeaters gets them on every load
  (``EQ_LEAF_UNIFORM``), so that every sink of the net sees the same
  number of stages.
* The builder's balancing buffers whose registers all arrive over 0.25 ns
  after the mean are removed one at a time, latest first, so long as the
  earliest of them stays within 0.30 ns of the mean
  (``flow/clock_trim.tcl``). On r14u 19 were removed.

The table compares r14 and r14u at the tree stage and, with clock wires on
Metal4 and Metal5, at a global route of their own (no repair).

=====================================  ==========  ==========
Tree stage                             r14         r14u
=====================================  ==========  ==========
register clock mean (ns)               3.187       3.058
spread (ns)                            1.134       0.990
registers over 0.5 ns from the mean    39          20
hold buffers inserted                  369         300
global route: spread (ns)              1.336       1.052
global route: over 0.5 ns              24          15
global route: worst hold (ns)          -0.29       -0.03
=====================================  ==========  ==========

Both changes are on by default from r16. The release run r16 is a run of
its own from an empty build folder on 14 threads (``r16_closure.rst``).
