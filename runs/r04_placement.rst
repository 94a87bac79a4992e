.. ======================================================================
.. r04_placement.rst  Trial netlist placed at BM_W 6
.. ======================================================================

=====================================
r04: trial netlist placed
=====================================

1. Result
=========

Run r04 took the RTL at BM_W = 6 from synthesis to a legal placement in 16
minutes on 8 threads (``flow/ci_place.sh``). The placed-design check passed
all ten items, and ``signoff run --early`` gave SIGNOFF PARTIAL with lock,
sdc, exceptions and constrained passing.

========================================  ======================
Figure                                    r04
========================================  ======================
placed cells                              52,092
scan registers (8 chains)                 4,844 (605 or 606 each)
slice registers on their sites            1,056 of 1,056
core (um)                                 2296.80 x 1436.40
die (um)                                  2316.96 x 1459.08
utilization                               52.1%
func slow setup WNS / TNS (ns)            -0.235 / -0.320
func fast setup WNS (ns)                  +2.925
shift slow setup WNS (ns)                 +25.622
hold, ideal clocks, slow / fast (ns)      -0.298 / -0.111
========================================  ======================

The setup slack meets the trial target of -0.44 ns (5% of the period). Every
hold miss is SRAM input hold from the bank write registers, which the clock
tree stage must repair (design review R8).

2. Worst path
=============

The worst func path at the slow corner runs from the sample register to a
forward branch-metric register.

.. code-block:: text

   Startpoint: smp_q_q[0]$_SDFFCE_PP0P_
   Endpoint: u_bmu_fwd.bm_q[321]$_DFF_PN0_
        0.315 v smp_q_q[0]$_SDFFCE_PP0P_/Q (sg13g2_sdfrbpq_1)
        3.820 ^ wire5684/X (sg13g2_buf_8)
        8.304 v u_bmu_fwd.bm_q[321]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
        8.069   data required time
       -0.235   slack (VIOLATED)

The 12-bit sample reaches all 64 branches through eleven buffers (3.5 ns),
because the kit limits every net to a fanout of 8. The difference, square
and saturation take 3.9 ns, and 0.6 ns of wire buffers reach the fixed slice
register. The fix is in the RTL: copies of the sample register, each feeding
a group of branches.

3. Global route of r03
======================

A trial global route of the r03 placement (not routability-driven, placement
density 0.62) overflowed, although the average usage was only 40%.

==========  ==========  ========  ========
Layer       Resource    Usage     Overflow
==========  ==========  ========  ========
Metal2      194,100     50.55%    490
Metal3      339,938     54.36%    546
Metal4      478,132     34.97%    653
Metal5      537,857     32.77%    999
==========  ==========  ========  ========

The cells are packed between the macro columns while the south and east
bands stay almost empty (``layout_placed.png``). The next run spreads the
placement before detailed routing is started.

4. Not run
==========

Clock tree, detailed routing and the whole sign-off were not run on r04.
