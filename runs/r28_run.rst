.. ======================================================================
.. r28_run.rst  Run r28: the repaired reset, hold-off rule and shift timing
.. ======================================================================

=======================================================================
Run r28: reset at a clock edge, hold-off rule 3, scan_en timed in shift
=======================================================================

Run r28 lays out three repairs of the design on one new layout. Each
changes RTL or constraints, so the run starts from an empty build folder.

* **Latency after an output stall.** Hold-off rule 3 counted only the
  words that the backward pass had still to read. After a stall the
  output FIFO holds up to 16 beats, and its almost-full flag keeps the
  reads throttled until they have left, so a burst admitted behind them
  handed over its last LLR up to N + 32 cycles after its last symbol
  (bound N + 24). The rule now also counts the LLRs not yet handed over,
  against N + 20, beside the word count against N + 11 (specification,
  sections 6.3 and 8.3, with the derivation).
* **SRAM pins at reset assertion.** The reset cleared the registers that
  drive the SRAM inputs between clock edges, inside the macros' setup and
  hold windows. The core reset is now asserted at the first ``clk`` edge
  after ``rst_n`` falls, through a third register in ``eq_reset_sync``;
  only the port registers (``s_axis_tready``, ``m_axis_tvalid``,
  ``status_*``, ``mbist_done``, ``mbist_fail``) are cleared at once, and
  none of them reaches an SRAM input. Both resets are released at the
  third edge after ``rst_n`` rises.
* **scan_en in shift.** ``constraints/shift.sdc`` no longer holds
  ``scan_en`` by case analysis, so sign-off times it in the ``shift`` mode
  with its 10.0 ns budget.

1. The checks of the repairs
============================

The bench's new run ``then=stall_latency`` (after ``test=backpressure``)
checks the bound on 72 bursts at BM_W 6, 7 and 8. On the RTL before the
repair it failed on 26 bursts (N + 32 for a burst of 18 behind a stalled
one of 46); on the repaired RTL the worst burst meets N + 24 exactly.
Two trials on the way, both failing that run, fixed the rule's form and
limit: the LLR count alone at N + 20 (a burst of 18 right behind one of
38, output always ready: N + 29), and both counts with the LLR limit at
N + 21 (N + 25 in the stall case).

``make sram-reset`` follows the timing paths of the final netlist from
``rst_n`` through the registers' clear and set arcs to the 1,968 SRAM
input pins, with ``scan_en`` and ``test_mode`` at 0:

.. code-block:: text

   previous RTL, synthesis netlist   SRAM-RESET FAIL: 383 SRAM input pins reached from rst_n through a clear or set
   repaired RTL, synthesis netlist   SRAM-RESET PASS: no SRAM input pin reached from rst_n through a clear or set
   every reset pin taken from rst_n  SRAM-RESET FAIL: 1505 SRAM input pins reached (sign-off fault sram_inputs_raw_reset)

The check judges structure only. The delay from the core reset register
through the clears to the SRAM pins is not timed by sign-off, which stops
at clear arcs; it starts at a ``clk`` edge and passes the reset buffer
tree, a clear arc and the logic to the pin.

2. The run
==========

Commit ``dc838ce`` in a clean checkout with an empty build folder,
``make signoff SIGNOFF_CONFIG="signoff/mummichog_eq.toml --record"`` on
14 threads, from 15:31 UTC on 2026-12-28. Later commits that change no
RTL, constraint or flow file were pulled into the checkout before
sign-off, as were those of section 3.

* Placement to 15:44 (``3_5_place_dp`` checksum ``ebb666cb``; 5,210 scan
  registers, chains of 651 and 652), clock tree to 15:53, global route
  to 16:07, route step to 16:52. The route step's ECO read setup
  -0.454 ns and hold -0.199 ns before its repair and +0.063 ns and
  +0.076 ns after it, with 0 router violations.
* ``make eco-final``: the same four clock gates as before took six
  ``sg13g2_buf_2`` in all; no setup endpoint under 0.01 ns.
* Sign-off (``--record``): SIGNOFF FAIL with 29 checks passed. ``rebuilt``
  failed because r27e's views were committed, and ``faults`` because the
  routed check failed without a fault. Every figure of slack passed:
  setup +0.063 ns (func, slow corner), shift setup +21.08 ns with
  ``scan_en`` timed, hold +0.079 ns.
* Own checks: the routed check failed one item, every other passed.

.. code-block:: text

   FAIL  slices  1056 registers, worst offset 22.08 um in x and 15.12 um in y (limits 5.0 um, 2 rows);
                 1 off: {u_acs_bwd.metric_q\[55\]$_DFF_PN0_ off by (22.08, 15.12) um}

The route step's ECO had sized ``u_acs_bwd.metric_q[55]`` up to
``sg13g2_sdfrbpq_2`` for setup. The wider cell did not fit on its slice
site between locked neighbours, and the ECO's legalization moved it to
the nearest free space, four rows away.

3. The fix: slice registers back in make eco-final
==================================================

``make eco-final`` got a step (``119ba30``) that puts every slice register
that is off its site back on it, in its own master where that fits
between the row's logic cells and otherwise in the drive-1 master of its
function, in the place of the decap and filler cells there; both rows get
filler cells in the gaps left. On r28 the ``sg13g2_sdfrbpq_2`` did not
fit (a clock buffer at the end of the span), so ``metric_q[55]`` went back
as ``sg13g2_sdfrbpq_1`` in the place of five ``sg13g2_decap_8``. With the
register at the moved place, placed-parasitic timing through its Q pin
read +0.79 ns with the _2 cell and +0.38 ns with the _1 cell (slow
corner). The step's route then left one antenna violation, and the step
stopped. It now runs up to three rounds of fill out, antenna repair, fill
in and route (``ad402d3``); one round with one diode cleared it.

The final stage was made again from r28's ``5_route.odb``
(``make redo-6_1_fill``, deterministic), and ``make eco-final`` ran with
both changes: one slice register back, six clock buffers, one setup
buffer (``eco_final_setupbuf_0`` after ``_112745_`` on the path into
``u_acs_bwd.metric_q[15]``, read at -0.060 ns on the step's own
extraction), 0 router and antenna violations. This is what
``make signoff`` from an empty build folder does on the present scripts,
since its ``final`` target makes the same database and ``eco-final``
follows. That a run from an empty folder gives this layout is not shown
by a run of its own.

4. Sign-off on r28 after make eco-final
=======================================

.. code-block:: text

   SIGNOFF PASS mummichog_eq: 31 passed; not applicable: frozen, levels, record
   PASS  rebuilt 11 of 11, slack 42 of 42, electrical 19 of 19, clocks 10 of 10,
         crossings 6 of 6, drc 3 of 3, lvs 11 of 11, gatesim 24 of 24, faults 16 of 16
   pass setup/func/slow_1p08V_125C: 0.06284 ns, u_cstore.u_sram.u_macro/A_DOUT[13] to u_bmu_fwd.centroids[269]
   pass setup/shift/slow_1p08V_125C: 21.082 ns, scan_en to u_bmu_fwd.g_word[11].u_word_gate.u_icg_split4/SCE
   pass hold/func/fast_1p32V_m40C: 0.078768 ns, u_bmu_bwd.centroids[542] to u_bmu_bwd.centroids[359]/SCD
   pass recovery/func/slow_1p08V_125C: 0.24925 ns, rst_n to u_reset_sync.stage2_q/RESET_B
   pass removal/func/fast_1p32V_m40C: 0.13959 ns, u_reset_sync.stage2_q to u_mbist.fail/RESET_B

``signoff run --record`` on commit ``d88b657`` (r28's views committed,
label r28), 19:04 to 19:41 UTC, then the own checks of ``make signoff``:
every one passed.

.. code-block:: text

   PASS  slices     1056 registers, worst offset 0.00 um in x and 0.00 um in y (limits 5.0 um, 2 rows)
   PASS  clock      5213 register clock pins, insertion mean 3.196 ns, skew 0.754 ns, 0 beyond 0.50 ns of the mean
   PASS  sram_clock lead 0.730 to 1.187 ns over the register mean (14 pins)
   SCAN PASS: 8 chains, 5350 bits compared
   RESET PASS: control outputs known for 200 cycles after reset
   SRAM-RESET PASS: no SRAM input pin reached from rst_n through a clear or set
   MBIST PASS: 8 runs, one clean and one with a fault on each macro
   CHECK PASSED (check-views: 158,901 instances in the supply netlist, 58,135 in the logic netlist)
   HOLD-REPAIR total 534 cells

With ``scan_en`` free in shift, its worst setup is +21.08 ns at the slow
corner (into the clock gates' SCE pins), and hold over both modes and all
corners stays +0.079 ns. The hand-off Liberty gives ``scan_en`` 5.15 ns of
setup and 1.96 ns of hold at the slow corner (integration notes, section
7).

5. Before and after
===================

The table compares r28 with r27e, the previous layout.

========================================  ===============  ===============
Figure                                    r27e             r28
========================================  ===============  ===============
Placed cells (without fill and decap)     57,775           58,128
Cell area (um2)                           873,708          878,278
Utilization                               52.2%            52.3%
Setup, func, slow corner (ns)             +0.018           +0.063
Setup into scan_en's loads, shift (ns)    not timed        +21.08
Hold, worst corner and mode (ns)          +0.079           +0.079
Recovery, rst_n (ns)                      +0.316           +0.249
Register clock skew (ns)                  0.772            0.754
Power, workload (mW)                      97.42            98.25
IR drop                                   0.132%           0.168%
Hold-repair cells                         360              534
Scan bits shifted                         5,324            5,350
Sign-off checks passed                    32 (--release)   31 (--record)
========================================  ===============  ===============

6. Not run, and open
====================

* ``make drc-extra`` and ``make mbist-power`` were not run on r28.
* The setup step of ``make eco-final`` judges the database that the
  route step stored; it does not see its own changes before its route.
