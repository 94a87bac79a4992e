.. ======================================================================
.. r01_first_synthesis.rst  First synthesis and the choice of BM_W
.. ======================================================================

=====================================
r01: first synthesis and BM_W
=====================================

1. Cause
========

The first synthesis of the full RTL at BM_W = 7 (ABC_AREA = 1) gave 102,865
cells, of which 53,124 were ABC buffers that the floorplan step removes. The
placed count of r01 was 58,842 cells, far above the planned 32,000. The
branch-metric units and the ACS arrays were each about twice the plan's
estimate, because the kit has no full-adder cell and every add and compare
is built from two-input gates.

2. Decision
===========

BM_W was set to 6, the allowed width nearest the planned size. The cells per
unit of the placed r04 database, at BM_W = 6, are as follows.

============  ========
Unit          Cells
============  ========
u_bmu_fwd     10,567
u_bmu_bwd     12,066
u_acs_fwd     5,759
u_acs_bwd     5,431
u_llr         10,919
u_buf         4,121
u_ofifo       1,715
u_cfg         354
u_cstore      315
glue          845
**total**     52,092
============  ========

The split attributes each logic cell to the nearest register that it drives,
so it is an attribution and not a hierarchy. The per-unit split of r01 was
not recorded. At BM_W = 6 the block is still about 1.6 times the plan, so
the planned size in the specification is corrected to the measured figure
rather than cutting or padding the design.

3. Not checked
==============

A synthesis with the flow's other ABC script was not run on the whole top.
Unit synthesis with plain ``abc -D 8700`` gave about 30% fewer cells for the
ACS arrays and the branch-metric units, with every unit path below 4.8 ns
before wires, so the other script remains open for the cell count.
