.. ======================================================================
.. r06_north_band.rst  Soft blockage over the north band, clock tree, global route
.. ======================================================================

=============================================
r06: north band kept free of logic
=============================================

1. Change
=========

Run r06 repeats r05 from the floorplan with one change. A soft blockage
over the band above ``u_bank_a0``, from the west core edge to 200 um short
of the macro's east end, keeps the global placer out of that pocket (see
``r05_clock_tree.rst``, section 3). Repair buffers may still be placed
there. The RTL and every other setting are those of r05.

2. Placement and clock tree
===========================

The figures below are read by ``flow/check_routed.tcl`` and the flow's own
repair reports, at the worst of the slow and fast corners.

========================================  ==============  ==============
Figure                                    placed          clock tree
========================================  ==============  ==============
cells (no fill, macros left out)          52,100          54,512
utilization                               52.1%           54.9%
func setup WNS / TNS (ns)                 -0.001 / -0.0   0.000 / 0.000
hold WNS (ns)                             n/a             +0.060
hold buffers                              0               359
clock buffers (sg13g2_buf_16)             0               1,709
slice registers off their sites           0 of 1,056      0 of 1,056
========================================  ==============  ==============

Before the tree was repaired, func setup was -0.65 ns and hold -0.759 ns
(``u_bank_b2`` data input), over 495 endpoints. At the slow corner with
placement parasitics, the 4,853 clock pins have a mean insertion delay of
2.838 ns, from 2.615 to 3.138 ns (0.523 ns of skew), and none lies more
than 0.5 ns from the mean.

Each mode was then timed at each corner on the repaired tree
(``make cts-timing``, placement parasitics), as the table below shows.

======  ======  ===============  =========  ===============
Mode    Corner  Setup WNS (ns)   TNS (ns)   Hold WNS (ns)
======  ======  ===============  =========  ===============
func    slow    +0.004           0.000      +0.068
func    fast    +2.702           0.000      +0.058
shift   slow    +25.175          0.000      -0.147
shift   fast    +27.800          0.000      -0.098
======  ======  ===============  =========  ===============

The shift misses are removal checks from ``rst_n`` to the two reset
synchronizer stages. In shift, the synchronizer is bypassed and ``rst_n``
is timed as a scan input, but the flow repairs hold with the functional
SDC, where ``rst_n`` has no hold check. Hold repair in shift mode is still
to be added to ``flow/cts_repair.tcl``.

The clock tree and its repairs add 2.8 points of utilization, which puts
the block above the 52% target (by ``flow/check_routed.tcl``'s band of
2 points). Most of it is the tree itself, which the builder made of
``sg13g2_buf_16`` only.

3. Global route
===============

The table below compares the overflow of r05 and r06 at the same extra
iteration of the global router.

==============================  =========  =========
Overflow after iteration        r05        r06
==============================  =========  =========
5, total                        10,994     7,540
5, over the west stack          6,747      3,938
5, over the east stack          2,985      2,805
5, elsewhere                    1,262      797
10, total                       6,063      3,842
==============================  =========  =========

The soft blockage removed about 40% of the crossings of the west stack,
but some 28 nets still cross it, and nets cross the back-to-back pair
``u_bank_a2`` and ``u_bank_b2`` in the early iterations too. Both stacks
are flush with a core edge, so traffic between their two pin bands has
only one end to go around, and that end lies in the densest part of the
placement.

After iteration 10 the router made no further progress. The overflow was
3,770 after 15 iterations, 3,910 after 20 and 5,704 after 25. After the
thirtieth, the router took the non-default rule off a gated clock net
(GRT-0273) and started the iterations again. The run was stopped there, so
r06 has no final global-route figure and no routed database.

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
     clknet_1_1_0_u_bmu_bwd.g_word\[2\].u_word_gate.gated_clk
   [INFO GRT-0102] Start extra iteration 1/30

4. Next step
============

The overflow is not a matter of average demand, since most of it lies on
gcells of zero capacity over the two back-to-back SRAM stacks. The next run
should give each stack a way round at both ends, either by moving the
stack in from the core edge by a routing channel or by a soft blockage
over the channel at its open end. The density of the middle column
(``PLACE_DENSITY`` 0.62) also narrows that end, and can be judged
separately at global route.

5. Not run
==========

Detailed routing, antenna repair, fill, GDS, DRC, LVS, extraction, power
and IR drop were not run on r06. The project's own checks ran on the
clock-tree database (``flow/check_routed.tcl``, the scan shift and the
reset simulation of its netlist); the layer check fails there because
nothing is routed yet.
