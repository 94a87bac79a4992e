.. ======================================================================
.. r25_memory_test.rst  First routed run with the memory test, r25
.. ======================================================================

==============================================
r25: the memory test laid out with the block
==============================================

Run r25 is the first routed run of release 2.0. It adds the memory
built-in self-test of specification section 10.2 to release 1.1's block
(run r24): the sequencer ``u_mbist``, a collar in each SRAM wrapper and the
ports ``mbist_start``, ``mbist_done`` and ``mbist_fail``. The RTL is frozen
from this run (``78d8eef``). The outline, clock, modes and targets are
those of release 1.1, and every flow step of r24 is kept. The flow adds:

* both clock pins of every SRAM on its one early branch
  (``sram_clock_off.tcl``, ``sram_clock.tcl``);
* the sequencer's registers fixed under its ports and each collar's pin
  registers before its macro's pin edge for global placement
  (``mbist_place.tcl``), released after it (``legalize.tcl``);
* the three ports in the ``func`` SDC's north groups and load list;
* the fail flags' chain positions in the hand-off scan map
  (``scan_flags.tsv``).

The run used commit ``b96859c`` in a clean checkout with an empty build
folder (``make signoff`` with ``--record``, 14 threads), from 11:08 UTC.
The detailed router stopped with a segmentation fault at the end of the
route step (section 3). The route step was resumed from the database it
had saved before its ECO with ``make eco-resume`` (commit ``211c65b``),
and ``make signoff`` was run again in the same folder, from 5_2_route.odb
on.

Sign-off on r25 ended SIGNOFF FAIL. Besides ``rebuilt`` (release 1.1's
views were committed then), it failed three items of the layout: setup at
the slow corner by 0.053 ns on a bank's read data into its collar's compare
register, recovery at the slow corner by 0.109 ns from ``rst_n`` to the
reset synchronizer, and the fanout of one clock buffer (16 loads, limit 8).
The own routed check failed its input diode item, and the view check the
setup of ``rst_n`` and ``test_mode`` in the timing models. Sign-off's fault
list could not run its view and routed-check faults, since those checks
fail on the clean copy. Every memory test check passed: the bench and
gate-level runs in sign-off, the gate-level memory test with the scan
unload of the flags, both SRAM clock pins of every macro on one branch, and
the view check's scan flag map. Sections 4 and 5 give the causes and the
fixes planned for the next run.

1. Synthesis and placement
==========================

Synthesis gives 94,931 cells with the seven SRAMs (r24: 92,669), of which
39,078 are not buffers or inverters (r24: 38,226), with 5,190 registers
(r24: 4,949) and 65 clock gates (r24: 57). The memory test adds 241
registers and 8 clock gates.

The placed database holds 5,188 scan registers in 8 chains of 648 and 649
(``make check-placed``: every item passes). Utilization is 50.0% placed and
52.7% as the routed estimate, within the 52 +/- 2% target. The sequencer's
cells lie within x 1041 to 1174 um, y 1448 to 1486 um, under its ports at
x 1123.7 to 1125.6 um, and every collar register lies within 30 um of its
macro's pin edge.

With ideal clocks the placed design misses setup at the slow corner by
0.158 ns (``make placed-timing``), on two read paths of the centroid SRAM
to ``u_bmu_fwd.centroids`` that cross the die through 13 repeaters. These
paths take the SRAM clock's 0.80 ns lead only when the tree is built. After
the tree (``make cts-timing``) the block meets timing before routing.

.. code-block:: text

   Timing (placed), mode func
   func   slow  setup WNS   -0.158 ns  TNS     -0.353 ns  hold WNS   -0.599 ns
   func   fast  setup WNS    2.854 ns  TNS      0.000 ns  hold WNS   -0.248 ns
   Timing (cts), mode func
   func   slow  setup WNS    0.032 ns  TNS      0.000 ns  hold WNS   -0.013 ns
   func   fast  setup WNS    2.616 ns  TNS      0.000 ns  hold WNS    0.056 ns
   Timing (cts), mode shift
   shift  slow  setup WNS   25.228 ns  TNS      0.000 ns  hold WNS   -0.025 ns
   shift  fast  setup WNS   27.634 ns  TNS      0.000 ns  hold WNS   -0.030 ns

The tightest path after the tree is a new one, a bank's read data into a
collar's compare register: the macro's clock-to-output of 6.78 ns at the
slow corner, then three gates of the 8-bit compare.

2. Clock tree and global route
==============================

Both clock pins of each SRAM are on one branch, with the same arrival
(``FLW-0973``), for example:

.. code-block:: text

   u_buf.u_bank_a0.u_macro: clock at 2.250 ns (A_BIST_CLK 2.250 ns) through 17 buffers, target 2.308 ns (195 registers at 3.108 ns mean, lead 0.80 ns)
   u_cstore.u_sram.u_macro: clock at 2.386 ns (A_BIST_CLK 2.386 ns) through 14 buffers, target 2.412 ns (834 registers at 3.212 ns mean, lead 0.80 ns)

The tree stage added 160 hold buffers. At the tree stage the register
clock band was 0.708 ns wide, with no pin beyond 0.50 ns of the mean.
Global routing ended with no overflow (usage 33.0%) in 4 min 5 s.

3. Route step
=============

The first detailed route took 29 min 20 s, and two antenna rounds left no
violation. The routed clock band was 1.204 ns wide before the ECO's trim,
which removed ``delaybuf_100_clk`` and ``delaybuf_101_clk`` and lifted
``clktrunk_1`` and ``clkbuf_leaf_16_clk`` (0.839 ns after). The ECO then
repaired setup from -0.575 ns to -0.077 ns on its estimate and added 89
hold buffers and 25 input diodes.

The detailed router of the ECO then stopped with a segmentation fault in
pin access (``drt::FlexPA::genInstRowPattern``, in a parallel section):

.. code-block:: text

   [INFO FLW-0970] ECO: 224 cells added, 2 removed, 230 changed or moved; 1656 nets touched, 1190 wires removed
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool) in /usr/local/bin/openroad.bin
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*) in /usr/local/bin/openroad.bin
    8# drt::FlexPA::genInstRowPattern(std::vector<drt::frInst*, std::allocator<drt::frInst*> >&) in /usr/local/bin/openroad.bin

``make eco-resume`` ran the ECO again from ``5_2_route_pre_eco.odb`` in a
session of its own (``flow/eco_resume.tcl``) and wrote the route step's
database. The second ECO made the same trim and nearly the same repairs
(223 cells added, 231 changed or moved, 1,655 nets touched), and its router
passed pin access. The run therefore does not repeat exactly from an empty
folder: the route step's database comes from a second session.

After the resume the ECO's extraction gave -0.053 ns setup and +0.074 ns
hold (before the ECO: -0.575 and -0.122 ns). The decap pass filled the free
sites with 100,888 cells (1.23 mm2, about 4.63 nF).

4. Sign-off and own checks
==========================

``make signoff`` in the same folder wrote the GDS and the hand-off views and
ran sign-off with ``--record`` and every own check. Sign-off's verdict:

.. code-block:: text

   FAIL  rebuilt      0 of 11 items passed
   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_llr.g_stage_gate[1].u_gate.gated_clk_split6/X 16 (at most 8)
   FAIL  slack        40 of 42 items passed
           fail recovery/func/slow_1p08V_125C: -0.10891 ns (at least 0), rst_n to u_reset_sync.stage2_q$_DFF_PN0_/RESET_B; 2 of 3956 endpoints miss
           fail setup/func/slow_1p08V_125C: -0.053148 ns (at least 0), u_buf.u_bank_a1.u_macro/A_DOUT[60] to u_buf.u_bank_a1.compare_q[7]$_DFF_PN0_/D; 1 of 12049 endpoints miss
   ERROR faults       3 of 15 items passed
   PASS  bench, coverage, mutants, gatesim (24 of 24), equiv, rtl, structure, crossings,
         placement, macros, grid, routing, antenna, power, ir, drc, lvs (11 of 11),
         corners, parasitics, clocks (10 of 10), sdc, constrained, exceptions, goals
   SIGNOFF FAIL mummichog_eq (not signed off): 27 passed; failed: slack, electrical, rebuilt, faults

The own checks:

.. code-block:: text

   check-routed   FAIL  diodes  35 gates on input port nets, 5 without a diode within 10 um:
                        clk:sramclk_0 rst_n:input1709 {scan_in[0]:hold9616} {scan_in[4]:hold8452} test_mode:input1738
                  PASS  utilization 52.2%, slices, keepout, layers, topmetal2,
                        clock (skew 0.806 ns, 0 beyond 0.50 ns), sram_clock (14 pins, lead 0.601 to 0.856 ns)
   scan-shift     SCAN PASS: 8 chains, 5324 bits compared
   reset-xcheck   RESET PASS: control outputs known for 200 cycles after reset
   mbist-netlist  MBIST PASS: 8 runs, one clean and one with a fault on each macro
   check-views    FAIL  setup of rst_n and test_mode, model later than the layout by
                        852/898 ps (slow), 619/644 ps (typical), 476/487 ps (fast);
                  PASS  hold, clock-to-output, LEF (70 pins, 26 north), netlists,
                        scan_flags (7 flags as traced in the netlist)
   clock-report, hold-report   ran (section 5)

The causes, as read on the routed database with sign-off's extraction:

* **Setup into the compare registers.** Each collar's registers hang on
  the collar's clock gate beside the macro, and the tree gave them clocks
  0.2 to 0.5 ns before the registers that the SRAM's branch is timed
  against. The SRAM clock therefore leads its compare registers by 0.12 to
  0.45 ns instead of 0.80 ns. On ``u_bank_a1`` the macro clock arrives at
  2.620 ns and its compare register's at 2.735 ns (capture, with OCV),
  and the path is the macro's 6.798 ns clock-to-output and three gates of
  the 8-bit compare (1.26 ns). The fix for the next run is to time each
  SRAM branch against its collar's compare registers as well, or to bring
  the collar clocks to the register mean.
* **Recovery at the reset synchronizer.** ``rst_n`` reaches the two
  synchronizer stages' reset pins through a delay cell
  (``hold9839``, ``sg13g2_dlygate4sd3_1``, 0.751 ns at the slow corner),
  which a hold repair added for their removal check, and which alone
  drives those two pins. With it the recovery check misses by 0.109 ns.
  r24 had the same cell (``hold9245``, 0.657 ns) and met recovery by
  0.363 ns. The check is the ``func`` SDC's 8.70 ns maximum delay from
  ``rst_n``, whose input delay is taken from the register nearest the
  clock mean: that clock arrives 0.26 ns later in r25 (3.221 ns against
  2.960 ns), and the port to pin path is 0.19 ns longer (0.985 ns against
  0.793 ns), with more wire on the port's and the delay cell's nets
  (23.4 and 20.1 fF against 8.3 and 11.9 fF).
* **Setup of ``rst_n`` and ``test_mode`` in the models.** Both ports now
  reach the synchronizer's test mux (``_172970_``), whose output, the
  synchronized reset, gates the functional ``A_MEN`` of every macro in this
  release. Not read further.
* **Fanout.** A split copy of a combiner stage gate's clock
  (``gated_clk_split6``) drives 16 registers. The route-step repair does
  not touch clock nets.
* **Input diodes.** Five first gates on input nets have no diode within
  10 um after the resumed route step: the SRAM clock root buffer on
  ``clk``, the input buffers of ``rst_n`` and ``test_mode``, and two hold
  cells on ``scan_in``. Not yet read in detail.

5. Figures against r24
======================

The table gives r25's figures against release 1.1's run r24. Sign-off
figures are at the slow corner unless stated.

=======================================  ===================  ===================
Quantity                                 r24                  r25
=======================================  ===================  ===================
Cells, routed, without fill and decap    56,227               57,856
Utilization, routed                      51.2%                52.2%
Registers (scan)                         4,947                5,188
Setup, func                              +0.113 ns            -0.053 ns
Recovery, func                           met                  -0.109 ns
Hold, worst corner                       +0.092 ns            +0.074 ns (fast)
Port register skew (sign-off)            0.317 ns             0.389 ns
Register clock band (own check)          0.859 ns             0.806 ns
SRAM clock lead                          0.69 to 0.92 ns      0.601 to 0.856 ns
Clock tree buffers                       1,736                1,824
Hold-repair cells                        254                  402
Power, workload (typical)                96.20 mW             97.59 mW
Clock tree power                         14.52 mW             14.87 mW
IR drop, worst rail                      0.211%               0.135% (VDD)
Decap cells                              103,813              100,888
Scan bits shifted (make scan-shift)      5,085                5,324
=======================================  ===================  ===================

Cells by unit, from ``make unit-cells`` on each final database (logic
cells counted with the nearest register, clock gate or macro input that
they drive; cells that drive a macro's test inputs count with the
collars):

=============  ============  ============  =========
Unit           r24 cells     r25 cells     r25 flops
=============  ============  ============  =========
u_bmu_bwd      12,598        12,670        1,153
u_llr          11,678        11,500        1,089
u_bmu_fwd      11,197        11,480        1,152
u_acs_fwd      5,945         5,903         144
u_acs_bwd      5,678         5,647         144
u_buf          3,501         3,615         609
top            2,195         2,253         188
u_ofifo        1,897         1,889         386
u_cfg          349           342           68
u_cstore       191           194           15
u_reset_sync   7             6             2
collars        991 (ties)    1,985         200
u_mbist        none          372           40
=============  ============  ============  =========

In r24 the cells counted with the collars are the tie cells of the
tied-off test inputs. The memory test adds 2,357 cells (collars and
sequencer) and takes the place of those ties.

The hold-repair cells by path class (``make hold-report``):

.. code-block:: text

   HOLD-REPAIR class             delay cells hold buffers    total
   HOLD-REPAIR scan hop                  238            0      238
   HOLD-REPAIR BIST interface            118            0      118
   HOLD-REPAIR SRAM interface             15            0       15
   HOLD-REPAIR centroid copy               0            0        0
   HOLD-REPAIR other                      31            0       31
   HOLD-REPAIR total                     402            0      402

The clock tree by kind (``make clock-report``): 1,477 builder buffers, 143
balancing buffers, 58 leaf buffers, 35 repeaters, 111 SRAM branch buffers
and 171 clock gates and gate copies, for 5,190 register clock pins and the
14 SRAM clock pins.

The worst memory test paths per class (``make bist-timing``, func mode,
hand-off parasitics):

.. code-block:: text

   sequencer to collars     slow setup  +5.176 ns    fast hold  +0.337 ns
   collars to test inputs   slow setup  +4.097 ns    fast hold  +0.120 ns
   read data to compare     slow setup  -0.053 ns    fast hold  +1.369 ns
   mbist_start              slow setup  +2.672 ns    fast hold  +0.191 ns
   mbist_done, mbist_fail   slow setup  +3.206 ns    fast hold  +0.253 ns

Power at the typical corner, from sign-off's power check on r25's layout:

===============================================  ==========  ==========
Activity                                         Total       SRAMs
===============================================  ==========  ==========
workload (``test=workload``)                     97.59 mW    34.38 mW
memory test, clean run (``make mbist-power``)    63.92 mW    48.58 mW
===============================================  ==========  ==========

The memory test's figure takes the activity of the clean run that opens
``test=mbist_faults``, from 449.1 ns to 102,883 ns, the first to the last
access at the macros. All seven macros are accessed on every cycle of it,
while the data path is idle. In the workload the sequencer takes 8.5 uW,
since its clock gate is off outside a run, and the collars' gates are off
as well. The workload's total is 1.4 mW above r24's on a different layout.
Both figures leave out glitch power, since the activity comes from a run
without cell delays.

IR drop at sign-off: 0.135% on VDD and 0.120% on VSS, with the workload's
activity. It was not computed with the memory test's activity.

6. What was not run
===================

* Sign-off's faults for the view check and the routed check, which could
  not run because both checks fail on the clean copy (12 of 15 items).
  ``routed_sram_bist_clock_tree`` is among them. Its fault was seen to fail
  the SRAM clock item only on a database without a tree.
* ``make drc-extra`` on r25's GDS.
* IR drop with the memory test's activity.
* The route step does not repeat from an empty folder: the detailed router
  crashed once, and the resumed ECO made 223 cells where the first made 224.
* ``signoff run --release`` and ``make signoff`` from an empty build folder
  on a release commit: release 2.0 is not signed off.
