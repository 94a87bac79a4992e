.. ======================================================================
.. r10_signoff.rst  First sign-off reading of a routed database
.. ======================================================================

=============================================
r10: sign-off of the routed database
=============================================

1. Run
======

Run r10 (commit ``86e301c``) is the first run of the block through
detailed routing, antenna repair, fill and GDS. Detailed routing ended with
no violations after four iterations and two antenna rounds (1 h 29 min on
5 threads), and the flow's antenna check found 0 net and 0 pin violations.
The final database was judged with ``signoff run --only
logic,layout,timing`` (``build/signoff_r10a``) and, once the GDS existed,
``--only drc,lvs`` (``build/signoff_r10b``), and ``--only gatesim``
(``build/signoff_r10c``), in which the bench passed on the synthesized and
the final netlist (24 of 25 items, the last being the stale pending row). The project's own routed check
(``make check-routed``) ran on the same database.

2. Checks
=========

The checks below passed every item of their own. Each also printed one
failing item, "nothing fails under the pending row", because the pending
list still held its row from before the run, and those rows are now
removed.

.. code-block:: text

   PASS  size       structure  crossings  equiv  rtl  routing  antenna
         placement  parasitics corners    grid   macros   ir   exceptions
         constrained  sdc  power

   ir: Percentage drop : 0.13 % (VDD), 0.16 % (VSS), supplies at the TopMetal1 pins
   figures: cell_area_um2=8.351e+05 wire_length_um=4.6241e+06 power_mw=94.9

The open checks read as follows.

.. code-block:: text

   OPEN  slack  setup/func/slow_1p08V_125C: -0.62103 ns, u_buf.g_capture[0].g_macro[2].part_q[147]
                to u_bmu_bwd.bm_q[82]; 161 of 10474 endpoints miss
                hold/func/slow_1p08V_125C: -0.4106 ns, u_bmu_fwd.centroids[303]/Q
                to u_bmu_bwd.centroids[303]/SCD; 29 of 10473 endpoints miss
                hold/func/fast_1p32V_m40C: -0.37126 ns, same path; 44 endpoints miss
   OPEN  clocks slew/func/typ_1p20V_25C: 997.38 ps (at most 150), g_bmu_sample[1].sample_i_q[2]/CLK;
                102 of 4949 pins over
   OPEN  electrical slew/func/slow_1p08V_125C: 9 pins over; worst
                u_bmu_fwd.g_word[2].u_word_gate.u_icg/SCE 3.035 ns (at most 2.507)

The project's routed check passed utilization (52.2%), slices (worst
offset 0.00 um), keep-out, layers and TopMetal2, and failed the clock item.

.. code-block:: text

   FAIL  clock  4956 clock pins, extracted: insertion mean 2.760 ns, 2.339 to 3.477 ns,
                skew 1.138 ns, 2 beyond 0.50 ns of the mean

3. Diagnosis
============

Setup was +0.003 ns at global route and reads -0.621 ns after extraction.
In the worst path the launch and capture clocks are within 0.15 ns of each
other (2.93 and 2.78 ns), so the miss is in the data path: 8.27 ns from
the read-capture register of slice 2, whose output drives 95.5 fF with a
0.61 ns edge, to a backward branch-metric register.

The worst hold path runs from ``u_bmu_fwd.centroids[303]`` to the scan
input of ``u_bmu_bwd.centroids[303]``. Its capture clock arrives 1.02 ns
after its launch clock, and the last net before the capture register has a
0.555 ns wire delay and a 1.096 ns edge at the clock pin. The clock-slew
misses of the clocks check are of the same kind. Which tree nets carry
them, and why they are so long after routing, has not been traced yet.

4. Next step
============

Trace the clock-tree leaf nets with the slowest edges, rebuild or buffer
them, and then mend the remaining setup and hold misses with a routed ECO.

5. Not run
==========

DRC and LVS had not ended when this record was written.
