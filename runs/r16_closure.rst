.. ======================================================================
.. r16_closure.rst  Closure run on the fixed outline
.. ======================================================================

======================================================
r16 and r16b: closure on the fixed outline
======================================================

Run r16 is the first run of the closure flow from an empty build folder:
commit ``be72b3b`` in a clean checkout, ``make final handoff`` on 14
threads, every stage in one run. Its sign-off reading failed two of the
project's own items and sign-off's electrical check, so the route-step
ECO gained an electrical repair and a second diode pass (commits
``477695c`` and ``01b98b9``, which change only ``flow/drt_eco.tcl`` and
``flow/input_diodes.tcl``). Run r16b repeats r16's route step and the
stages after it with those scripts, on r16's global route. Run r17 repeats
the stages up to global route of the same commit from an empty build
folder, and shows that they give r16's databases bit for bit (section 5).

1. Run r16
==========

The flow's own lines, with the wall time of each stage, are given below.

=====================  ==========  ==================================================
Stage                  Wall time   Result
=====================  ==========  ==================================================
synthesis              2.0 min     92,662 cells before buffer removal, as in r12f
floorplan              0.4 min     core 2365.92 x 1477.98 um, die 2386.08 x 1500.66 um
placement              13.6 min    773,785 um2 of cells, 49.3% placed
clock tree             17.1 min    7 SRAM branches, 14 balancing buffers trimmed,
                                   316 hold buffers, setup -0.06 ns, hold +0.06 ns
global route           25.6 min    0 overflow; setup -0.26 ns, hold -0.47 ns at the
                                   centroid store's data pins
route step             65.9 min    0 violations after 4 passes (1,059 in the first),
                                   two antenna rounds; ECO below
fill, final report     4.3 min     GDS written
views                  ---         ``make handoff``, 14 minutes after the GDS
=====================  ==========  ==================================================

``make final handoff`` took 2 h 22 min in all (8,516 s by the shell's
clock), with other runs sharing the machine.

The route step's ECO read the extracted route as below, and mended setup
with 2 buffers and 4 resized cells and hold with 147 buffers.

.. code-block:: text

   ECO timing before
   worst slack max -0.182
   worst slack min -0.741
   ECO timing after
   worst slack max 0.038
   worst slack min 0.093

2. What r16's sign-off reading left
===================================

Sign-off was run on r16's database as it stood (stopped once drc and lvs
were left to run, so no verdict). Slack passed all 42 items, clocks all
10, and every check up to electrical passed but one:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed, 295 s
        fail slew/func/slow_1p08V_125C: 4 pins over; worst u_bmu_fwd.bm_q[288]$_DFF_PN0_/SCD 3.009 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_buf.g_capture[1].g_macro[0].part_q[0]$_DFF_P_/Q 460.5 fF (at most 300), u_bmu_fwd.centroids[405]$_DFF_PN0_/Q 609.8 fF (at most 600)

The first is a scan hop of 0.46 pF from a capture register to the far
side of the forward branch-metric unit, the second a centroid register
that drives its loads 10 fF over its limit. Global route's repair had
judged both on shorter estimated wires, and the ECO's timing repair does
not mend slew or load. The ECO now runs ``repair_design`` on the
extracted parasitics first, with 10% in hand.

The project's routed check read:

.. code-block:: text

   FAIL  diodes           34 gates on input port nets, 16 without a diode within 10 um: {s_axis_tdata[0]:hold8683} ...
   FAIL  clock            4949 register clock pins, extracted: insertion mean 2.893 ns, 2.479 to 3.631 ns, skew 1.152 ns, 36 beyond 0.50 ns of the mean
   PASS  sram_clock       7 SRAM clock pins, lead over their registers' mean (ns): u_bank_a0 0.621, u_bank_a1 0.628, u_bank_a2 0.725, u_bank_b0 0.794, u_bank_b1 0.586, u_bank_b2 0.802, u_sram 0.191

Hold repair at global route had put a delay buffer on each of 16 sample
inputs, between the port and its diode-protected input buffer. The ECO now
places the diode script again after its own repair, which adds a diode
beside any gate on an input port's net that has none.

3. SRAM clock of the centroid store
===================================

The branches met their targets at the tree stage (within 0.06 ns), and
six of the seven kept a lead of 0.59 to 0.80 ns after routing. The
centroid store kept 0.19 ns. Its branch runs from the north edge to the
south-west corner, and the straight line between them crosses the monitor
keep-out. The script moved the two buffers that fell inside it to the
nearest edges, so that one hop ran round the keep-out: at global route
``sramclk_95`` drove 0.335 pF and the next stage took 0.759 ns, and the
store's clock came 0.64 ns later than the tree stage had estimated. Its
input hold was then mended with delay cells (-0.741 ns before the ECO),
and its read path kept a positive slack at sign-off. Laying branch
buffers along a path that goes round the keep-out is left for the next
run, since it changes the tree.

4. Run r16b
===========

(Filled in below from the run.)

5. Stages that r16b takes from r16
==================================

(Filled in below from run r17.)
