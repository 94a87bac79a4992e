.. ======================================================================
.. design_review.rst  Review findings of the Mummichog-EQ plan
.. ======================================================================

==============================
Mummichog-EQ design review
==============================

1. Findings
===========

The findings below were raised against the plan before any RTL was written,
in a second pass on the set handling and the known symbols, and (L1) by the
first global routes. Each one is
stated as a concrete failing case. The table gives the
failing case, its severity, the fix that the specification adopted (or the
reason for none) and the bench run or flow run that covers it. Bench runs are
named by their plusargs, as listed in the Mummichog-EQ verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - The combiner took alpha[k-1] straight from the capture registers while
       BM_k is formed one cycle later, so every symbol was joined with the
       metrics of a later one.
     - A delay line of the BMU's depth carries alpha[k-1] to the combiner,
       and one parameter sets both depths (specification, section 6.2).
     - every run: each LLR is compared with the model
   * - R2
     - high
     - Both BMUs loaded 12 words from the one-port centroid SRAM per burst.
       With N = 4 and 16 guard cycles, 24 reads had 20 cycles, so the input
       stalled at every burst for N up to 7.
     - ``u_bmu_bwd`` takes all 768 bits from ``u_bmu_fwd`` in one cycle at
       the hand-off, so the store serves 12 reads per burst for any N
       (specification, section 8.1).
     - ``test=short_bursts``
   * - R3
     - high
     - A 32-symbol burst after a 512-symbol burst was accepted at once and
       waited for the long backward pass, so its last LLR left about 508
       cycles after its last symbol against a bound of 56.
     - Hold-off rule 3 admits a first symbol only when the words still to
       read and the LLRs still to hand over let the burst meet N + 24, also
       after an output stall, and never delays equal lengths
       (specification, section 8.3).
     - ``test=long_short``, ``then=stall_latency``
   * - R4
     - high
     - After reset ``u_bmu_fwd`` loaded set 0 before set 0 was written. The
       writes did not change the selection, so the first burst used
       unwritten centroids. A write into the loaded set between bursts did
       the same.
     - A write into the set that ``u_bmu_fwd`` holds or is loading, or a
       change of selection, marks the set stale and forces a reload before
       the next first symbol (specification, section 8.1).
     - ``test=centroid_writes``
   * - R5
     - high
     - A configuration packet between bursts changed N, the tail symbols and
       the set while an accepted burst still waited for its backward pass,
       which was then read with the new values.
     - CTRL and KNOWN are captured into a descriptor at the first symbol,
       which travels with the bank (interface document, section 2.3).
     - ``test=backpressure`` and ``test=config_changes``
   * - R6
     - medium
     - A set selection in the last guard cycle started a 12-read reload after
       it and held the next burst about 12 cycles.
     - The interface document states that a set change must end 14 cycles
       before the first symbol for full rate, and bounds the hold-off
       otherwise (section 6.1).
     - ``test=late_select``
   * - R7
     - medium
     - The unit estimates were too low. The placed count at ``BM_W`` = 7 is
       about 37,000 to 44,000 cells, so the core derived from 0.70 mm2 of
       cells is too small.
     - The first synthesis counts the cells, ``BM_W`` is set nearest 32,000
       placed cells, and the core is derived again from the measured area.
     - first synthesis and placement (run records)
   * - R8
     - medium
     - The plan quoted 0.85 ns of SRAM input hold. The slow Liberty asks 1.05
       to 1.11 ns on data and bit-mask pins, about 550 inputs of repair.
     - Both figures are kept. The flow chooses later macro clocks or delay
       cells from placed timing.
     - first full run, hold at both corners
   * - S1
     - high
     - With the output stalled, burst B waits complete in bank B for its
       centroid copy while A drains. A configuration packet selects another
       set, ``u_bmu_fwd`` reloads, and the copy later hands the new set to
       B. A rewrite of B's set does the same.
     - From a burst's first symbol until its copy, a stale set is only
       marked, and the reload starts after the copy (specification,
       section 8.1).
     - ``test=copy_pending``
   * - S2
     - high
     - Bursts that alternate sets with 16 guard cycles: the reload starts
       only after the copy and takes 14 cycles, so each first symbol was
       held one or two cycles.
     - The load reads start so that the first word is written in the cycle
       of the copy, and ``s_axis_tready`` rises ahead of the load's end by
       the input-stage delay (specification, sections 6 and 8.1).
     - ``test=workload`` changes the set at every burst, and its stall
       figure is a sign-off goal
   * - S3
     - medium
     - A known symbol's branches were forced to the largest metric, but a
       noisy sample can saturate the true branch too. All candidates of the
       first data symbol then tie, and its LLR can follow a wrong previous
       symbol.
     - At the end of the head and at the start of the backward pass the
       metrics are loaded with 0 for the known state and ``2*BMMAX`` for
       the others (specification, sections 5.4 and 5.5).
     - ``test=known_pinning``
   * - L1
     - high
     - The plan stacked ``u_bank_a0`` on the centroid store and ``u_bank_a2``
       on ``u_bank_b2``, back to back and flush with the core edge. Macro k
       of both banks takes the same write slice, so its nets and the read
       paths ran between pin bands on opposite sides of a stack, which
       blocks Metal2 to Metal4 and has one open end. Global routing left
       3,770 to 6,063 overflows, most of them over the stacks.
     - The banks stand in three facing pairs, A over B with both pin rows on
       one band, each a routing channel in from the side edge so that its
       band opens at both ends, and the centroid store alone in the
       south-west corner (specification, section 9). Flush pairs without
       the channel (run r09) still overflowed over the macros.
     - global route of runs r09 and r10

2. Closure findings
===================

The findings below were raised against the first signed-off run (r12f) by
reading what it left: its database joined stages of four runs, its outline
was derived again at each synthesis, and its clock tree reached its sinks
over a spread of 1.48 ns. Each is given with its failing case, the fix and
the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - C1
     - high
     - The flow sized the core from the synthesized area times a growth
       factor, so any later synthesis moved the die, and the signed-off
       database kept r10's core (2337.60 x 1462.86 um) instead of the
       outline that section 9 of the specification declares frozen.
     - The core of section 9 is fixed in ``flow/config.mk``
       (2365.92 x 1477.98 um, die 2386.08 x 1500.66 um). Macros, keep-out,
       pins and grid follow from it, and utilization is reported by the
       routed check against 52%. A sign-off goal holds the die area.
     - runs r16 and r18: core 2365.92 x 1477.98 um, 52.0% and 51.8% routed
       (``make check-routed``); ``make check-placed`` (outline) fails on
       r10's derived core
   * - C2
     - high
     - Nothing showed that ``make signoff`` from an empty build folder gives
       the signed-off database. r12f joined r10's placement, r12a's tree,
       r12b's global route and a route step on 10 threads, against the
       5 threads pinned in the flow.
     - Every stage, the route step's extraction included, runs on 14
       pinned threads, and the release figures come from one run of the
       committed flow in a clean checkout with an empty build folder. The
       pin placer gave 16 west pins other places in two such runs (r16,
       r17), so every pin is now placed by script at a fixed position in
       name order (``flow/pins.tcl``, from ``e1648cb``); the pin placer
       then finds none to place.
     - runs r16 and r17 (stage hashes); run r18 (pins by script, 67 of 67
       signal pins at their positions, FLW-0940); run r19 (``703d322``
       from an empty folder) gave r18's and r18e's databases at every
       stage, ``6_final.odb`` included, and the same GDS records
   * - C3
     - high
     - The tree builder balanced each SRAM clock pin with up to 14 delay
       buffers, so the SRAMs were clocked about 0.85 ns after the registers
       that launch into them, against an input hold time of 0.94 ns. Each
       SRAM input then needed about 1.8 ns of delay cells, and each read
       path lost the same 0.85 ns of setup.
     - The SRAM clock pins leave the net before the tree is built and get
       branches of their own, timed 0.80 ns ahead of the mean clock of
       their registers (specification, section 2.1).
     - runs r14 and r16: 0.59 to 0.80 ns of lead on the bank SRAMs, 0.19 ns
       on the centroid store, whose straight branch crossed the keep-out,
       so that one hop ran round it. From ``e1648cb`` a branch whose
       straight line crosses the keep-out goes by its nearest clear corner
       with a buffer there; run r18: 0.58 to 0.86 ns of lead on all
       seven SRAMs, 0.861 ns on the centroid store
   * - C4
     - medium
     - Arrivals spanned 2.509 to 3.990 ns in r12f. 54 word-gated centroid
       registers arrived up to 1.08 ns after the mean, behind leaf
       buffers and repeaters added after the builder's balancing, and the
       centroid SRAM read path leaned on that late clock.
     - Leaf buffers and repeaters go on every load of a rebuilt net, the
       builder's balancing buffers over the late end are removed, and
       clock nets are routed on Metal4 and Metal5. The SRAM branches
       (C3) take the place of the late capture clock on the read path.
       The late pins of r18e were word-gate registers placed across the
       keep-out from the rest of their word, and ``u_buf.alpha_q``
       registers spread over 500 um, at the ends of long branches. A
       step tried from ``9ee2d5a`` (``flow/clock_lift.tcl``, opt-in with
       ``EQ_CLOCK_LIFT=0.20``) gives a branch whose registers arrive over
       0.20 ns after the mean at the clock-tree stage its clock from the
       node above its driver, within its clock gate.
     - runs r14, r14u and r16: skew 1.152 ns, 36 pins beyond 0.50 ns of
       the mean (r12f 1.482 ns, 54); runs r18 and r18e: 1.366 and
       1.369 ns, 67 and 70 pins, all late; trials r20t-1 to r20t-3 on
       r18's placement (latest register 0.68, 0.42 and 0.20 ns after the
       mean at the clock-tree stage); run r21 (lift on, from an empty
       folder): skew 1.039 ns, latest register 0.541 ns after the mean,
       71 pins beyond the band by at most 0.041 ns, but its route-step
       ECO failed (C6), so the step is off by default from ``8729110``
       and r19 stands (1.369 ns, 70 pins); open in ``signoff/pending``
   * - C5
     - medium
     - The block's abstract carries no antenna areas, so a chip-level wire
       on an input pin can break the ratio at this block's gates while the
       chip's antenna check passes.
     - A diode beside each gate that an input port drives (specification,
       section 9).
     - ``make check-routed`` (``diodes``), which fails on r12f and on r16,
       where global route's hold repair put 16 buffers between ports and
       their diodes; the ECO places diodes again, and run r18 passes
       (34 of 34 gates, 25 diodes placed by the ECO)
   * - C6
     - medium
     - r12f closed with +0.085 ns setup and +0.087 ns hold, and the outline
       and tree changes move both.
     - The timing ECO stays a scripted part of the route step
       (``flow/drt_eco.tcl``) and runs in the one run. It repairs slew and
       load first, since r16 left two nets over their limits.
     - run r16: -0.182 / -0.741 ns before the ECO, +0.038 / +0.093 ns after;
       run r18: -0.875 / -0.015 ns before, +0.034 / +0.099 ns after, and
       two routed nets of 0.63 and 0.69 pF left over their load limits,
       which the ECO now buffers at the driver (``3a72349``); run r18e:
       +0.123 / +0.098 ns after the ECO, SIGNOFF PASS (r19 the same);
       run r21: -0.238 / -0.016 ns before the ECO, -1.230 / +0.099 ns
       after, since the ECO's fanout repair put ``sg13g2_buf_1`` buffers
       on two new enable nets whose loads lie up to 1.1 mm apart, judged
       without wire load; open

3. Hand-off view findings
=========================

Found by the views' own check (``make check-views``), which compares the
block's Liberty models with flat timing of the routed block at each
corner.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - V1
     - medium
     - On r16's views the models' clock-to-output of ``status_len_error``
       and ``status_cfg_error`` differed from flat timing by 26 to 40 ps,
       against a tolerance of 25 ps. The global placer had put the buffer
       that the flow adds on each output port beside the logic that drives
       it, about 1.3 mm from the north pins, so the port net carried about
       0.5 pF inside the block, and the model's delay tables interpolate
       between load points far from the chip's load.
     - Each output port's buffer is moved beside its pin before the first
       legalization (``flow/legalize.tcl``, from ``e1648cb``); the long
       wire is then inside the block, where placement repair buffers it
       and timing holds it to the port budget.
     - ``make check-views`` on r16 (failed) and on r18 (see
       ``runs/r18_closure.rst``)

4. Release 1.1 findings
=======================

The findings below were raised against release 1.0 (run r19) by reading
its layout, its clock tree and its worst paths. They change the clock
structure of specification section 2.1, the route step and the hand-off
netlists; the RTL and the outline stay as frozen. Each is given with its
failing case, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - r19 missed the register clock band with 70 late pins (skew
       1.369 ns). A clock gate's registers were placed in groups up to
       800 um apart, across the monitor keep-out for words 2, 5 and 8 of
       both branch-metric units, and one gate's tree cannot balance both
       groups. The builder clustered the 57 gates in fours up to
       1,569 um apart.
     - Each placed group of a gate's registers gets a copy of the gate
       beside it before the tree is built (``flow/gate_split.tcl``); gates
       are clustered within 120 um and levels balanced across them
       (specification, section 2.1).
     - trials r22t-a to r22t-e at the clock-tree stage on r19's placement
       (``runs/r23_closure.rst``, section 2); run r22e (tree buffers
       200 um apart): skew 0.699 ns, 0 pins beyond, but 17 tree nets over
       the fanout limit; run r23: skew 1.072 ns, 8 pins beyond, all below
       one late capture gate, and sign-off's port-register item 14 ps
       over; run r24 with R8: skew 0.862 ns, 0 pins beyond, closed
   * - R2
     - medium
     - r19's tree had 2,454 buffers for 4,949 register clock pins, up to
       21 stages deep, and a mean insertion of 2.73 ns; its cells drew
       14.3 of 96.6 mW.
     - Shallow trees below the gate copies, tree buffers 100 um apart
       (200 um left 17 first-level nets over the fanout limit, run r22),
       and the tree reported by level and kind (``make clock-report``,
       which also gives the tree's share of sign-off's power).
     - run r23 (``make clock-report``): 1,738 buffers, tree power 14.54
       of 96.23 mW, no lower than r19's, since the mean insertion rose by
       0.14 ns
   * - R3
     - medium
     - r19 carried 684 hold cells, 532 of them on scan hops, and its worst
       hold path ran between two gated centroid trees.
     - Hold cells counted by path class (``make hold-report``); they
       follow the tree's spread, and the hold margins stay as they were.
     - run r23 (``make hold-report``): 259 hold cells (r19 684), 212 on
       scan hops
   * - R4
     - medium
     - The route-step ECO judged the nets it made without wire load, and
       counted antenna diodes as fanout: in r21 it split two enable nets
       with ``sg13g2_buf_1`` buffers whose loads lay 1.1 mm apart, and
       setup ended at -1.230 ns (C6).
     - Nets over the fanout limit by their diodes alone are held out of
       the ECO's ``repair_design``; placement is the parasitics source
       under the extraction, so that every net the ECO makes carries a
       wire estimate, and those nets are repaired again to the flow's
       margins (``flow/drt_eco.tcl``).
     - ``make eco-replay`` on r21's saved database: fails with the old
       script (``sg13g2_buf_1`` on nets spread over 1.7 mm, 2.60 ns of
       slew on the estimate), passes with the new one; run r23's ECO: 14
       nets held, no net split for fanout, setup -0.253 to +0.094 ns
   * - R5
     - low
     - The routed check had no planted fault in sign-off, since its clean
       copy failed the clock item.
     - One planted fault for each of its items but utilization
       (``tests/cases/check_routed_bad/plant.sh``), listed as sign-off
       faults.
     - sign-off ``faults`` on run r23 (11 of 11), the clock item without
       a fault while its clean copy failed; on run r24, whose clean copy
       passes every item, with the clock fault ``routed_clock_late``
       (``signoff run --release``, runs/release_1_1.rst)
   * - R6
     - medium
     - Both hand-off netlists left out the 317 antenna diodes of r19 and
       every cell without signal pins, while the GDS holds them, so a
       chip's flat LVS would meet devices that the netlist lacks.
     - The supply netlist holds every cell whose subcircuit in the kit's
       CDL holds a device; only the empty fill cells stay out. The views
       check compares both netlists with the database.
     - ``make check-views`` (``netlist_pg``, ``netlist``); the planted
       fault ``netlist_missing_diode``; run r23: 160,041 instances in the
       supply netlist, equal to the database's cells with devices
   * - R7
     - medium
     - The core held 373,071 fill cells and no decoupling beside seven
       SRAMs and about 97 mW of switching.
     - The free sites take ``sg13g2_decap_8`` and ``sg13g2_decap_4`` at
       the end of the route step's ECO, with a router pass to clear any
       conflict with its wires, and plain fill where they don't fit
       (``flow/decap_fill.tcl``).
     - run r23: 103,799 decap cells, DRC on the main decks and LVS pass;
       run r24: 103,813
   * - R8
     - high
     - r23's routed tree clocked the 474 registers below
       ``clkbuf_4_1_0_clk`` 0.22 to 0.69 ns after the mean (sign-off's
       slow-corner extraction): that trunk runs from below SRAM
       ``u_bank_b0`` to the channel above it and goes round the SRAM's
       east end (0.40 pF of wire, 0.31 ns), which the tree builder's
       estimate did not see, and its delay buffers padded two capture
       gates below it further. Sign-off's port-register item read
       0.514 ns against 0.5 ns.
     - The route-step ECO trims the late end of the routed tree on its
       extraction before any repair (``flow/clock_band_trim.tcl``,
       specification section 2.1): the builder's delay buffers that pad
       only late registers are removed, and a tree buffer whose
       registers all arrive late takes its clock one stage up. The
       changed nets get a placement estimate and are routed with the
       ECO's other changes.
     - ``make eco-replay`` on r23's saved database: predicted spread
       -0.453 to +0.380 ns; run r24 (same database before its ECO):
       ``delaybuf_120_clk`` and ``delaybuf_124_clk`` removed,
       ``clkbuf_4_1_0_clk`` lifted, routed skew 0.862 ns with 0 pins
       beyond 0.50 ns

5. Memory test findings
=======================

The findings below were raised against the plan of the memory test of
release 2.0 before its RTL was written. They were worked from the
requirements, the plan, the specification, constraints and RTL of release
1.1, and the kit's SRAM datasheets, models and Liberty. Each is given with
its failing case, the fix and the test or run that covers it. Before the
testbench's memory-test runs existed, the RTL was also run in a directed
simulation outside the testbench, with the kit's functional SRAM models,
and its results are kept where it covers a case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - M1
     - high
     - A clean run compared reads in the capture registers beside the
       macros. Those of ``u_buf`` are clock gated by the functional read
       enable, which stays low in a run, and hold only the bits in use (28
       of 64 on ``u_bank_a2`` and ``u_bank_b2`` at ``BM_W`` = 6), and the
       64x64 macro has none. Good memories would have read stale data and
       failed.
     - Each collar compares all 64 bits of every read in registers of its
       own, loaded on a registered BIST read strobe and reduced to eight
       groups (specification, section 10.4).
     - directed simulation: clean runs on all seven macros, ``mbist_fail``
       low and ``mbist_done`` at S + 11,782; read bit 37 of ``u_bank_a2``
       (not in use) held at 1, and read bit 2 of the centroid SRAM held at
       0, each raised that macro's flag alone; testbench run
       ``test=mbist_faults``: clean runs done at 11,784 edges with
       ``mbist_fail`` low, and each of seven fault classes on each macro
       (an unused bit among them) raising ``mbist_fail``; ``make
       mbist-netlist`` on the final netlists of r25 and r26 unloads the
       flags (run records r25 and r26)
   * - M2
     - high
     - After reset the centroid store loads set 0 (12 reads) while
       ``status_idle`` is already high, and a centroid write starts a reload
       in idle. A run started then would switch ``A_BIST_EN`` while the
       functional port reads, which the kit's datasheet forbids one cycle
       before and after. A reset in a run dropped it the same way.
     - The run waits for the store to be quiet. The wrapper holds
       ``A_MEN`` low from its registered hold to the end of the run and in
       reset from its first edge on, and outside reset ``A_BIST_EN``
       changes only with both ports idle at the edges before and after.
       Reset is asserted at a clock edge on every register that reaches a
       macro input, so a reset in a run clears ``A_BIST_EN`` at an edge
       (specification, sections 2, 10.3 and 10.7).
     - directed simulation: a request held through reset started its run 13
       edges after the release, after the load of set 0; a request during a
       packet that wrote set 0 started after the reload; a reset in a run
       ended it and the held request ran again; no access on any macro met
       one of 161 changes of ``A_BIST_EN``; testbench run ``test=mbist``:
       the same cases, with the SRAM models asserting the rule on every
       macro outside reset, both ports idle in scan shift and ``A_MEN`` low
       in reset from its second edge; ``make sram-reset``: no macro input
       reached from ``rst_n`` through a clear or set
   * - M3
     - high
     - The flow's SRAM clock steps took only ``A_CLK`` off the tree and gave
       it an early branch, so ``A_BIST_CLK`` would stay a tree sink about
       1.65 ns later. The kit's model clocks the macro from ``A_BIST_CLK``
       in a run while its Liberty times ``A_DOUT`` from ``A_CLK`` only, so
       static timing would pass a BIST read that fails, and about 980 BIST
       inputs would need hold repair.
     - Both clock pins of each macro share one net and one early branch
       through the flow (specification, sections 2.1 and 10.7), and the
       routed check's SRAM clock item judges both pins.
     - run r25: both pins of every macro on one branch with one arrival
       (``FLW-0973``), the routed check's SRAM clock item over all 14 pins,
       sign-off's fault ``routed_sram_bist_clock_tree`` (one macro's
       ``A_BIST_CLK`` on a leaf net of the register tree), and the hold
       cells on the BIST interface counted by ``make hold-report`` (run
       record r25); run r26: the same, and the fault ran in sign-off and
       failed the SRAM clock item, as it must (run record r26)
   * - M4
     - high
     - A request after symbol k < N-1 of a burst held ``s_axis_tready`` low
       mid-burst. The bank never completed, ``status_idle`` never rose and
       the run never started, and a configuration packet cut off this way
       was parsed from its middle after reset.
     - A request closes the input only when no packet is open, so the
       packet in progress is taken whole. The run starts once every LLR
       has been handed over and the store is quiet (specification, section
       10.3).
     - directed simulation: requests after symbol 3 of an 8-symbol burst
       (8 symbols taken, 8 LLRs handed over before the run), during a
       4-beat configuration packet (4 beats taken) and under 200 cycles of
       output backpressure; each run passed, and the LLR values were not
       compared; testbench run ``test=mbist``: the same cases with every
       LLR compared with the model before and after the run
   * - M5
     - medium
     - The plan put the three ports under the north rule alone. The
       ``func`` constraints name their ports by group, so ``mbist_start``
       had no input delay and the outputs no output delay or load, and the
       constraint check fails on the missing delays.
     - The ports join the north input and output groups and the load list
       of the ``func`` constraints.
     - constraint check (``flow/check_constraints.tcl``) on the netlist of
       the r25 synthesis: with release 1.1's ``func`` constraints it fails
       (1 input port without input delay, 2 output ports without output
       delay, 3 unconstrained endpoints), with the ports in the north
       groups it passes in both modes; sign-off on r25: sdc, constrained
       and exceptions pass in both modes
