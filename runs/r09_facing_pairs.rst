.. ======================================================================
.. r09_facing_pairs.rst  Facing SRAM pairs flush with the core edge
.. ======================================================================

=============================================
r09: facing SRAM pairs, flush with the edge
=============================================

1. Change
=========

Run r09 is the first run of the RTL with the sample copies from synthesis
through global route, with three changes against r06:

- The bank SRAMs stand in three facing pairs, bank A in N above bank B in
  FS, one pair for each 64-bit slice of the word, both pin rows on a band
  of 102.06 um. The west pair and both east pairs are flush with the side
  core edge, and the centroid store stands alone in the south-west corner.
- The clock tree is built of ``sg13g2_buf_8`` (``CTS_BUF_LIST``).
- ``flow/cts_repair.tcl`` repairs hold a second time with the synchronizer
  bypass selected and the reset's hold exception lifted, which is how
  ``rst_n`` is timed in shift.

2. Clock tree
=============

The table compares the clock-tree database with r06, both read with
placement parasitics.

==========================================  ============  ============
Figure                                      r06           r09
==========================================  ============  ============
standard cells after the tree               54,512        55,561
clock buffers                               1,709 (buf_16) 2,031 (buf_8)
clock buffer area (um2)                     77,520        44,324
hold buffers                                359           323
cell area growth over placement             +10.2%        +6.3%
func setup WNS slow / fast (ns)             +0.004 / +2.702  +0.004 / +2.505
func hold WNS slow / fast (ns)              +0.068 / +0.058  +0.065 / +0.060
shift hold WNS slow / fast (ns)             -0.147 / -0.098  +0.065 / +0.060
==========================================  ============  ============

The shift removal misses at the reset synchronizer are gone. The tree and
hold repair still add 6.3% to the placed cell area, which the outline did
not allow for: the placement's 52.1% utilization becomes 53.6%. From r10 on
``PLACEMENT_GROWTH`` is 1.19 (1.12 for placement and the 6.3% measured
here), so that the outline gives 52% for the clock-tree database.

3. Global route
===============

Global routing was stopped in its sixth extra iteration. At the fifth,
the overflow was worse than in r06.

.. code-block:: text

   total 8,995   on gcells of no capacity 7,602
   vertical 7,399   horizontal 1,596

The map below sums the overflow over squares of 200 um, north at the top,
west on the left.

.. code-block:: text

    0     0     0     0     0     0     0     0     0     0     0     0
    0     0     0     0     0     0     0   254    62     0     0     0
 1491  1471  1009   216     0     0     0   245   501   441   462   422
  355   352   493   486    11     0     0     8   105   105   110   100
    0     0   102   166    10     0     0     0     0     0     0     0

Almost all of it is vertical, on gcells over ``u_bank_b0`` (west) and
``u_bank_b1`` (east), the lower macro of each northern pair. The nets
listed on those gcells are the forward metrics (``alpha``), branch
metrics, centroids and read-capture outputs. The placer filled the bands
with logic of the forward cluster and the combiner, whose other ends lie
south of the pair, and the direct way is over the macro. The band's only
exit is its inner end, which opens onto the backward slice array.

4. Next step
============

Run r10 moves every pair 40.32 um in from its side edge and keeps that
channel free of cells, so that each band opens at both ends. The pairs of
slices 1 and 2 change places, because slice 2 holds the sample for the
backward branch metrics and the north-east pair lies nearest the backward
array. A second run of the same floorplan with soft blockages over the
three bands is judged beside it at global route.

5. Not run
==========

Detailed routing and everything after it were not run on r09.
