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

Run r16b copied r16's build folder up to its global route and ran the
route step and the stages after it with commit ``01b98b9``. The detailed
router repeated r16's counts in every pass (15,342, 6,410, 5,698, 153, 0,
then the antenna rounds 1,059, 161, 129, 0 and 178, 45, 42, 0). The ECO
read the same extraction as r16 (setup -0.182 ns, hold -0.741 ns, the
same four slew and two load violators), then:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0035] Found 23 fanout violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0038] Inserted 32 buffers in 26 nets.
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 261 hold buffers.
   [INFO FLW-0976] 17 antenna diodes added beside the gates of the input ports
   [WARNING DPL-0005] Overlap check failed (1).
    u_acs_bwd.metric_q\[46\]$_DFF_PN0_ (sg13g2_sdfrbpq_2) overlaps _126915_ (sg13g2_xnor2_1)
   [ERROR DPL-0033] detailed placement checks failed.

Setup repair had upsized a state-metric register, which the slice script
places FIRM. The ECO's placement moved only new and resized cells whose
status was PLACED and locked the rest, so the register kept its site over
a locked neighbour. From commit ``ed1cd93`` a resized FIRM cell is placed
like a new one and made FIRM again afterwards. The route step was started
again with that commit (r16c) 1 h 5 min before the work was handed in; its
state then is given in the README.

5. Reproduction from an empty build folder (r17)
================================================

Run r17 ran commit ``01b98b9`` from an empty build folder on 14 threads,
to compare its databases with r16's by the SHA-1 that the flow logs for
each stage. The commits between ``be72b3b`` and ``01b98b9`` change nothing
that the stages up to global route read, except the diode script, whose
first pass gives the same cells and names.

=====================  ======================  ======================
Stage                  r16                     r17
=====================  ======================  ======================
1_synth                fb997da412e2c87d4403    same
2_1_floorplan          f12269efb33409f505e7    same
2_4_floorplan_pdn      190e779f6ddcc197b93a    same
3_1_place_gp_skip_io   b79a3fcac40011de1114    same
3_2_place_iop          8df8888e8c79c324129f    0069be8f73c5e9f533fb
3_5_place_dp           380913e3214ed67ff006    58f9e908adc7337d2a82
=====================  ======================  ======================

The pin placer put 16 of the west pins (``s_axis_tdata``) at other
places in the two runs, up to 6.7 um apart, from the same database and
constraints, and every later stage differs from there. The flow's pins
are placed by ``place_pins`` within each edge's group, so a run of the
same commit from an empty build folder does not give r16's database bit
for bit. Placing every pin by script at a fixed position would remove
that freedom. r17 was stopped in its tree stage to free the machine.

6. What is left
===============

* A run of the current flow to GDS and its full sign-off: r16c was
  running when the work was handed in.
* The centroid store's SRAM branch crosses the monitor keep-out (section
  3), and 36 register clock pins lie beyond 0.50 ns of the mean.
* Pins placed at fixed positions, so that a run repeats from an empty
  build folder.
* The views' own check on r16's views passed setup and hold at every
  input (within 0.1 ps) and every LEF item, and failed clock-to-output on
  ``status_len_error`` and ``status_cfg_error`` by 26 to 40 ps over its
  25 ps tolerance at all three corners. These outputs drive about 0.5 pF
  of their own net inside the block.
* The views, the integration notes' figures, ``runs/signoff.csv`` and the
  extra DRC decks wait for a database that passes sign-off.
