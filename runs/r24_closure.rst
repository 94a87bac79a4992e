.. ======================================================================
.. r24_closure.rst  Route-step trim of the routed clock band, run r24
.. ======================================================================

==================================================
r24: the routed clock band trimmed in the route step
==================================================

Run r24 keeps the frozen RTL, the outline of specification section 9 and
every stage of run r23 up to the route step's ECO, and adds one step at
the start of that ECO. It is the layout of release 1.1
(``runs/release_1_1.rst``). It used 14 threads (``NUM_CORES``).

1. Cause
========

r23 missed the own register clock band by 8 late pins and sign-off's
port-register item by 14 ps (``runs/r23_closure.rst``, sections 5 and 6).
Its routed database was read again at the slow corner with sign-off's
extraction (``build/signoff_full/parasitics``), pin by pin up the clock
path of the late registers:

* The 474 registers below ``clkbuf_4_1_0_clk`` all arrive 0.22 ns or more
  after the mean of the 4,949 register clock pins. That buffer stands at
  (168, 355) um, below SRAM ``u_bank_b0`` (x 25 to 417 um, y 502 to
  598 um), and drives ``clkbuf_leaf_14_clk`` at (142, 618) in the channel
  above it. The tree builder judged this as a 290 um wire; the router
  took it round the SRAM's east end (x up to 441 um), and the extracted
  net carries 0.40 pF of wire, 0.31 ns of wire delay and 0.64 ns of slew
  at its far end, so that ``clkbuf_leaf_14_clk`` itself takes 0.41 ns.
* Below it, the builder had padded the two original capture gates of
  ``g_macro[0]`` with a delay buffer (``delaybuf_120_clk``, 0.19 ns),
  because its estimate had them early. Their 32 registers came up to
  0.69 ns after the mean; one of them,
  ``u_buf.g_capture[0].g_macro[0].part_q[0]``, is the first register of
  scan chain 0 and so a port register for sign-off (0.514 ns).

Neither is visible before the router has gone round the SRAM: at global
route r23's latest register was 0.37 ns after the mean.

2. Fix
======

``flow/clock_band_trim.tcl`` runs at the start of the route step's ECO
(``flow/drt_eco.tcl``), on the ECO's extraction of the routed design and
before any repair (specification section 2.1). For each register clocked
over 0.40 ns after the mean it removes the nearest of the builder's delay
buffers above it (the loads join the buffer's input net), or, where none
may go, lets the highest tree buffer above it take its clock from its
driver's input net (one stage less). A change is made only where every
register below it arrives after the mean and stays within 0.40 ns before
the mean afterwards, where no register lies below two changes of a round,
and where the joined net keeps within 8 loads. Rounds go on the routed
arrivals less the gains taken, not on new timing, since a changed net has
only a placement estimate until it is routed again. The changed nets are
then left out when the extraction is read again and get a placement
estimate each, and the ECO's repairs, placement and routing take them
with the rest.

Two faults were found on the way, on r23's saved database with
``make eco-replay`` (the ECO up to the router):

* Changing the netlist through the database alone left the estimator with
  nets it had not updated, and ``repair_design`` stopped with EST-0104.
  Hence the full estimate and the second reading of the extraction.
* Reading a SPEF file drops every estimate made before it, so the nets
  left out of it carried no wire at all; the hold repair then saw their
  registers clocked early. Each such net now gets its estimate after the
  reading (``c721607``). On the replay, setup and hold on the estimate
  went from +0.135 / -0.033 ns to +0.135 / +0.026 ns (without the trim:
  +0.036 / +0.003 ns).

A first version also took ``delaybuf_141_clk``, above 2,193 registers,
in a second round and moved half the tree 0.117 ns earlier; the rule that
every register below a change must arrive after the mean keeps the step
off the upper tree.

3. Run r24
==========

Run r24 is commit ``c721607`` in a clean checkout, ``make signoff
SIGNOFF_CONFIG="signoff/mummichog_eq.toml --record"`` from an empty
build folder on 14 threads: 04:21:50 UTC start, GDS at 06:18, sign-off
and own checks done at 07:09 (2 h 48 min in all). Nothing else ran on
the machine until its final report, when a reading of the routed band
(OpenROAD on 4 threads, under a minute) and the layout picture ran beside
it.

Wall time of the stages (minutes, ``flow/run_record.py``): synthesis 1.6,
floorplan 0.3, placement 10.8, clock tree 9.0, global route 12.6, route
step 67.1, fill and report 6.4; 108.1 in all. ``3_place.odb``,
``4_cts.odb``, ``5_1_grt.odb`` and ``5_2_route_pre_eco.odb`` have r23's
sha256 (``ddc8be235b60``, ``eacfe9124657``, ``93e8f6d3aef6``,
``f35c7faabb56``): the run differs from r23 from its ECO on.

.. code-block:: text

   clock band cts: 4949 register clock pins, mean 3.004 ns, 2.624 to 3.256 ns, skew 0.632 ns, 0 early and 0 late beyond 0.50 ns
   clock band grt: 4949 register clock pins, mean 2.928 ns, 2.406 to 3.300 ns, skew 0.894 ns, 50 early and 0 late beyond 0.50 ns
   ECO timing before: worst slack max -0.253, min -0.116, tns max -0.434
   clock band eco_routed: 4949 register clock pins, mean 2.929 ns, 2.461 to 3.621 ns, skew 1.160 ns, 0 early and 32 late beyond 0.50 ns
   clock band trim round 1: mean 2.929 ns, 36 register clock pins over 0.40 ns late, 2 changes
   clock band trim: remove delaybuf_124_clk (0.143 ns, 4 registers below, lowest offset after 0.275 ns; nets clknet_leaf_2_clk delaynet_124_clk)
   clock band trim: remove delaybuf_120_clk (0.185 ns, 32 registers below, lowest offset after 0.354 ns; nets clknet_leaf_14_clk delaynet_120_clk)
   clock band trim round 2: mean 2.927 ns, 8 register clock pins over 0.40 ns late, 1 changes
   clock band trim: lift clkbuf_4_1_0_clk (0.142 ns, 474 registers below, lowest offset after 0.082 ns; nets clknet_3_0_1_clk clknet_3_0_0_clk)
   clock band trim round 3: mean 2.914 ns, 0 register clock pins over 0.40 ns late, 0 changes
   clock band trim: 3 changes; routed arrivals less their gains -0.453 to 0.380 ns about a mean of 2.914 ns
   ECO: 4 nets left out of pre_eco.spef given a placement estimate
   clock band eco_trimmed: 4949 register clock pins, mean 2.914 ns, 2.461 to 3.274 ns, skew 0.813 ns, 0 early and 0 late beyond 0.50 ns
   ECO: 14 nets over the fanout limit by their antenna diodes alone kept out of repair_design
   Resized 3 instances; Inserted 88 hold buffers; Inserted 1 hold buffers
   ECO: 156 cells added, 2 removed, 141 changed or moved; 1210 nets touched, 893 wires removed
   decap fill: 94121 sg13g2_decap_8, 9692 sg13g2_decap_4; 1265753 um2, about 4750.4 pF; 0 removed under router violations
   ECO timing after: worst slack max 0.113, min 0.092, tns max 0.000

(Cell names are shortened in the band lines.) The routed band after the
ECO came out at +0.404 ns for the latest
register, against the predicted +0.380 ns.

4. Sign-off and own checks of r24
=================================

The sign-off run of ``make signoff`` (``--record``, 06:24 to 07:05 UTC):

.. code-block:: text

   FAIL  rebuilt      0 of 11 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   FAIL  clocks       10 of 11 items passed
           fail pending/port_skew/func/slow_1p08V_125C/clk: nothing fails under the pending row mummichog_eq:clocks:port_skew/func/slow_1p08V_125C/clk: remove the row
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed, 1299 s
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed, 1619 s
   PASS  routing      6 of 6 items passed, 2172 s
   PASS  faults       11 of 11 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mummichog_eq (not signed off): 29 passed; failed: clocks, rebuilt; not applicable: frozen, levels, record

Both failures are of the commit's records, not of the layout: ``rebuilt``
compared r24's fresh views with r23's committed ones, which can only be
replaced once the run has made them, and ``clocks`` failed on r23's
pending row because its item now passes (port skew 0.317 ns, at most
0.5; r23 0.514 ns). Every other check passed, the 21 not listed above
among them (lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, antenna,
corners, parasitics, sdc, constrained, exceptions, goals). The commit
after the run (``f5393da``) takes r24's views (``make views-refresh
integration-tables``) and recorded figures, removes both pending rows and
adds the routed check's clock fault; ``signoff run --release`` on that
commit is section 3 of the release record.

The own checks of ``make signoff`` on r24 all passed:

.. code-block:: text

   PASS  utilization      51.2% (56227 cells 840760 um2, macros 951104 um2, core 3496782 um2; 103813 decap cells 1265753 um2 and 29184 fill cells left out; target 52 +/- 2)
   PASS  slices           1056 registers, worst offset 0.00 um in x and 0.00 um in y (limits 5.0 um, 2 rows)
   PASS  keepout          square 494.7 um at (719.9, 528.6): 0 cells, 0 Metal1-Metal5 shapes inside
   PASS  layers           56062 routed nets; signal wire Metal4 882800 um, Metal5 1032232 um, Metal2 863263 um, Metal3 1587552 um
   PASS  topmetal2        0 TopMetal2 shapes, 0 pairs closer than 5 um over 50 um (the block draws none)
   PASS  diodes           34 gates on input port nets, 0 without a diode within 10 um
   PASS  clock            4949 register clock pins, extracted: insertion mean 2.872 ns, 2.417 (u_buf.g_capture[1].g_macro[1].part_q[101]$_DFF_P_/CLK) to 3.276 ns (u_buf.g_capture[1].g_macro[0].part_q[12]$_DFF_P_/CLK), skew 0.859 ns, 0 beyond 0.50 ns of the mean
   PASS  sram_clock       7 SRAM clock pins, lead over their registers' mean (ns): u_bank_a0 0.819, u_bank_a1 0.692, u_bank_a2 0.794, u_bank_b0 0.923, u_bank_b1 0.793, u_bank_b2 0.911, u_sram 0.900
   SCAN PASS: 8 chains, 5085 bits compared
   RESET PASS: control outputs known for 200 cycles after reset
   CHECK PASSED   (make check-views: 12 model items, 7 LEF items, netlist_pg 160,047 instances, netlist 56,234)

``make clock-report`` and ``make hold-report`` ran as well (section 5).

5. Before and after
===================

Run r19 (release 1.0) against runs r23 and r24, read by sign-off
(``--record``) and the project's own reports on the final database (slow
corner unless named). r19's and r23's columns are those of
``runs/r23_closure.rst``, section 7.

=================================================  ==================  ==================  ==================
Figure                                             r19                 r23                 r24
=================================================  ==================  ==================  ==================
Register clock skew, extracted (own check)         1.369 ns            1.072 ns            0.859 ns
Pins beyond 0.50 ns: early / late                  0 / 70              0 / 8               0 / 0
Earliest / latest offset from the mean             -0.480 / +0.888 ns  -0.464 / +0.609 ns  -0.455 / +0.404 ns
Port registers, sign-off (bar 0.5 ns)              under 0.5 ns        0.514 ns            0.317 ns
Mean insertion, slow / typical / fast (views)      2.689 / 1.678 /     2.827 / 1.758 /     2.819 / 1.754 /
                                                   1.120 ns            1.172 ns            1.169 ns
Sign-off clock skew / worst clock slew             1.396 ns / 114 ps   1.104 ns / 104 ps   0.898 ns / 104 ps
Tree buffers: builder, balancing, leaf,            1742, 54, 359,      1408, 149, 57,      1408, 147, 57,
repeater, SRAM branch                              211, 88             28, 96              28, 96
Tree buffers in all / clock gates                  2,454 / 57          1,738 / 198         1,736 / 198
Deepest register stage                             21                  21                  21
Hold cells: scan hop, SRAM, centroid copy, other   532, 11, 20, 121    212, 8, 1, 38       207, 8, 1, 38
Hold cells in all                                  684                 259                 254
Clock tree power / total power (workload)          14.28 / 96.58 mW    14.54 / 96.23 mW    14.52 / 96.20 mW
Setup func slow / typ / fast                       +0.123 / +1.907 /   +0.113 / +1.869 /   +0.113 / +1.873 /
                                                   +2.702 ns           +2.692 ns           +2.695 ns
Setup shift slow                                   +24.654 ns          +25.186 ns          +25.199 ns
Hold func and shift, slow / typ / fast             +0.203 / +0.147 /   +0.228 / +0.161 /   +0.228 / +0.154 /
                                                   +0.098 ns           +0.099 ns           +0.092 ns
Decap cells, area, capacitance estimate            none                103,799, 1.27 mm2,  103,813, 1.27 mm2,
                                                                       about 4.7 nF        about 4.75 nF
Decap leakage and power (sign-off reading)         none                0.078 mW            0.078 mW
IR drop, worst rail                                0.160%              0.211%              0.211%
Cells without fill and decap, utilization          57,129, 51.8%       56,235, 51.2%       56,227, 51.2%
Wire length                                        4.643 m             4.400 m             4.400 m
=================================================  ==================  ==================  ==================

The worst path of each mode, corner and check of r24 (sign-off's
reports, ``flow/run_record.py``):

=====  ===============  =====  ======================================  ======================================  =======
Mode   Corner           Check  Start                                   End                                     Slack
=====  ===============  =====  ======================================  ======================================  =======
func   slow_1p08V_125C  setup  ``u_acs_bwd.metric_q[56]$_DFF_PN0_``    ``u_acs_bwd.metric_q[89]$_DFF_PN0_``    +0.113
func   slow_1p08V_125C  hold   ``u_bmu_fwd.centroids[389]$_DFF_PN0_``  ``u_bmu_fwd.centroids[197]$_DFF_PN0_``  +0.228
func   typ_1p20V_25C    setup  ``rst_n``                               ``u_reset_sync.stage1_q$_DFF_PN0_``     +1.873
func   typ_1p20V_25C    hold   ``u_bmu_fwd.centroids[389]$_DFF_PN0_``  ``u_bmu_fwd.centroids[197]$_DFF_PN0_``  +0.154
func   fast_1p32V_m40C  setup  ``rst_n``                               ``u_reset_sync.stage1_q$_DFF_PN0_``     +2.695
func   fast_1p32V_m40C  hold   ``u_bmu_fwd.centroids[389]$_DFF_PN0_``  ``u_bmu_fwd.centroids[197]$_DFF_PN0_``  +0.092
shift  slow_1p08V_125C  setup  ``rst_n``                               ``u_bmu_fwd.centroids[602]$_DFF_PN0_``  +25.199
shift  slow_1p08V_125C  hold   ``u_bmu_fwd.centroids[389]$_DFF_PN0_``  ``u_bmu_fwd.centroids[197]$_DFF_PN0_``  +0.228
shift  typ_1p20V_25C    setup  ``rst_n``                               ``u_acs_fwd.metric_q[97]$_DFF_PN0_``    +26.990
shift  typ_1p20V_25C    hold   ``u_bmu_fwd.centroids[389]$_DFF_PN0_``  ``u_bmu_fwd.centroids[197]$_DFF_PN0_``  +0.154
shift  fast_1p32V_m40C  setup  ``rst_n``                               ``u_acs_fwd.metric_q[97]$_DFF_PN0_``    +27.997
shift  fast_1p32V_m40C  hold   ``u_bmu_fwd.centroids[389]$_DFF_PN0_``  ``u_bmu_fwd.centroids[197]$_DFF_PN0_``  +0.092
=====  ===============  =====  ======================================  ======================================  =======

The band is met with room on both sides. The tree is that of r23 less
two delay buffers, so its size and power stay where r23 left them; r24
keeps r23's hold cells but 5 scan hops, and its worst hold path is the
centroid pair that r19 and r23 had (+0.092 ns at the fast corner, 7 ps
below r23's). The layout picture of r24's final database is
``runs/layout_r24.png``.

6. What was not run
===================

* The kit's extra DRC decks, on r24's GDS or any layout with decap cells
  (3 h 38 min on r18e's GDS; ``signoff run --release`` leaves them out at
  this size).
* A second ``make signoff`` from an empty build folder on the release
  commit, which would pass ``rebuilt`` and ``clocks`` as well: r24's
  views and figures were committed after its run, as release 1.0's were.
