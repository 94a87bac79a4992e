# Mummichog-EQ

Mummichog-EQ is the burst trellis equalizer and soft demapper of a satellite
hub demodulator. It takes QPSK bursts of up to 512 symbols at one symbol per
cycle, runs a 16-state forward and backward add-compare-select pass over each
burst, and returns two 6-bit min-sum LLRs per symbol. It is built as one flat
hard macro on IHP SG13G2 at 115 MHz (8.70 ns at the slow corner), with seven
SRAM macros.

![Layout of run r25](runs/layout_r25.png)

The picture shows the final database of run r25 on the fixed outline
(made by `make layout-image`): SRAM macros in grey, the monitor keep-out
hatched, the slice-placed state-metric and branch-metric registers in red,
the memory test's sequencer and collar registers in orange, standard cells
in blue without fill and decap cells, and TopMetal1 straps.

**Status: release 1.1 (run r24) is the signed-off release. Release 2.0,
which adds a memory built-in self-test of the seven SRAMs (specification
section 10.2), is in progress and not signed off.** Release 1.1 is commit
`2616141`, the one that carries `runs/release_1_1.rst`; `signoff run
--release` ended SIGNOFF PASS on r24 with its committed views and
figures, and every own check passed. Release 1.0 is commit `40c980c`
(run r19).

Release 2.0's RTL (frozen from `78d8eef`), testbench, constraints and
flow are on main. Its first routed run, r25 (commit `b96859c` from an
empty build folder, route step resumed with `make eco-resume` after the
detailed router crashed; `runs/r25_memory_test.rst`), is not signed off:
sign-off fails setup by 0.053 ns on a bank's read data into its collar's
compare register, recovery by 0.109 ns at the reset synchronizer, and
fanout on one clock buffer (16 loads, limit 8), besides `rebuilt`
(release 1.1's views were committed then) and `faults` (the view and
routed checks, which fail on the clean copy, could not be faulted). The
figures in the second table come from r24 unless a row names r25. The
views in `views/` and `runs/signoff.csv` are r25's.

To rebuild release 1.1 or 1.0: `git checkout 2616141` (or `40c980c`) and
`make signoff` in a clean checkout with an empty build folder.

Release 2.0's memory test, as measured so far:

| Item | Target | Measured | Run |
|---|---|---|---|
| Clean memory test run | done at the stated cycle, fail low | 11,784 edges from the request in an idle block (102.5 us) | bench `test=mbist_faults`, `make mbist-netlist` on r25 |
| Injected faults | each macro's flag alone | 7 classes on each of 7 macros raise `mbist_fail` (RTL); the faulty macro's flag alone in a scan unload (final netlist, one fault on each macro) | bench `test=mbist_faults`, `make mbist-netlist` on r25 |
| Requests during traffic, reset, scan shift | LLRs bit-exact, enable rule held | every case of the bench passes, with the SRAM models' assertions | bench `test=mbist` |
| Coverage, mutants | 90%, 26 of 30, 14 of 20 | 100% / 100%, 28 of 30, 19 of 20 (every mutant of the new units caught) | sign-off on r25 |
| Setup, func, slow corner | >= 0 | -0.053 ns (bank read data to a collar compare register) | r25, signoff |
| Recovery, func, slow corner | >= 0 | -0.109 ns (`rst_n` to the reset synchronizer) | r25, signoff |
| Hold | >= 0 | +0.074 ns (fast corner) | r25, signoff |
| Fanout | 8 | one clock buffer with 16 loads | r25, signoff |
| Both SRAM clock pins on one branch | one net, one arrival | 14 pins, lead 0.601 to 0.856 ns | r25, own routed check |
| Placed cells, utilization | 52% | 57,856 cells, 52.2% routed | r25, own routed check |
| Power, workload | | 97.59 mW (clock tree 14.87 mW) | r25, signoff |
| Power, memory test run | reported | 63.92 mW (SRAMs 48.58 mW), typical corner | r25, `make mbist-power` |

## Targets and measured results

The table gives each target of the specification against the figure
measured so far, with the run that produced it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, func and shift, slow corner | 8.70 ns, 40.0 ns | setup +0.113 ns (func, slow corner), slack 42 of 42 items | r24, signoff |
| Hold, slow and fast | >= 0 | +0.092 ns (fast corner) | r24, signoff |
| Slew and load limits | the kit's | 19 of 19 items pass | r24, signoff |
| Port registers near the mean clock | within 0.5 ns (sign-off, with macros) | 0.317 ns at most (67 port registers) | r24, signoff |
| SRAM clock ahead of its registers | at or ahead | lead 0.69 to 0.92 ns on all seven SRAMs (extracted, slow corner) | r24, own routed check |
| Register clock spread | 0.50 ns of the mean (own) | insertion 2.417 to 3.276 ns (mean 2.872 ns), skew 0.859 ns; 0 pins beyond (r19: 70, r23: 8) | r24, own routed check |
| Input stall, sustained 512-symbol bursts | 0 cycles | 0 | bench `test=workload` |
| Tail latency | N + 24 | N + 13 | bench `test=workload` |
| Placed cells | about 32,000 | 56,227 routed without fill and decap (BM_W = 6) | r24, own routed check |
| Utilization | 52% | 51.2% routed (cells without fill and decap, plus macros, over the core) | r24, own routed check |
| Decoupling | free sites | 103,813 decap cells, 1.27 mm2, about 4.75 nF | r24 |
| Outline | about 1.6:1, fixed at RTL freeze | core 2365.92 x 1477.98 um (1.60:1), die 3,580,695 um2 | r24 |
| Keep-out | 7% of core, no cells, no Metal1-5 | 494.7 um square, no cells or Metal1-5 shapes | r24, own routed check |
| Slice registers | within 2 rows and 5 um | worst offset 0.00 um (1,056 registers) | r24, own routed check |
| Input antenna diodes | beside each input's first gate | 34 of 34 gates | r24, own routed check |
| Scan | 8 chains, full scan | 8 chains, 5,085 bits shifted through the final netlist | r24, `make scan-shift` |
| Layers | Metal2-5 signals, no TopMetal2 | as required | r24, own routed check |
| Global-route overflow | 0 | 0 | r24 |
| Detailed-route violations | 0 | 0 (after the flow's antenna rounds, the ECO's route and the decap pass) | r24 |
| DRC, LVS | clean | DRC 0 markers on the kit's main decks, LVS 11 of 11; 0 markers on the six extra decks (`make drc-extra` on r24's GDS, after the release) | r24, signoff |
| IR drop, power | 3% | 0.211% worst rail, 96.2 mW (decap leakage 0.08 mW) | r24, signoff |
| Hand-off views | models within 2 ps / 25 ps of flat timing | every item passes, both netlists equal to the database (160,047 and 56,234 instances) | r24, `make check-views` |
| Coverage | 90% lines and branches | 100% / 100% | `make function` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `make function` |

The planned size of 32,000 cells is not met at any allowed branch-metric
width. BM_W = 6 is the nearest (run record `runs/r01_first_synthesis.rst`).

## What is open

- Release 2.0 is not signed off. Run r25 misses setup by 0.053 ns (a
  collar's compare register, clocked 0.2 to 0.5 ns before the registers
  that its SRAM's early branch is timed against), recovery by 0.109 ns at
  the reset synchronizer, the fanout limit on one split clock-gate buffer,
  the own input-diode item (5 of 35 gates) and the view check's setup of
  `rst_n` and `test_mode` (model 0.5 to 0.9 ns later than the layout);
  causes and planned fixes in `runs/r25_memory_test.rst`, sections 3 and 4.
- Sign-off's faults for the view and routed checks could not run on r25,
  since both checks fail on the clean copy.
- The detailed router crashed once at the end of r25's route step and the
  route step was resumed (`make eco-resume`), so r25 does not repeat from
  an empty folder.
- `make drc-extra` has not run on a layout with the memory test, and IR
  drop has not been computed with the memory test's activity.
- The planned size of about 32,000 cells is not met (57,856 routed in
  r25, 56,227 in r24, at BM_W = 6, the smallest allowed width).
- Mutant draws other than sign-off's default leave two survivors in the
  memory test's neighbourhood (verification plan, section 7).

## Tools

The project needs the tools of this machine image: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with the ihp-sg13g2 platform, Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, KLayout and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | landing checks: bench, coverage and mutants, then the flow through placement with its checks |
| `make bench` | the twelve bench runs under `signoff --only lock,design,bench` |
| `make function` | bench, coverage and mutants |
| `make place` | synthesis through detailed placement in `build/flow` |
| `make check-placed` | the placed-design check (floorplan, keep-out, pins, scan, slices) |
| `make cases` | regenerates the bench cases from the reference model |
| `make signoff` | the flow to GDS and the hand-off views, then `signoff run` and the project's own checks; it exits non-zero if any fails |
| `make handoff` | the hand-off views of the routed database (GDS, LEF, Liberty per corner, netlists, SPEF, SDC, manifest) |
| `make check-views` | the views' own check: Liberty against flat timing of the routed block, LEF and netlists against the database |
| `make check-routed` | the routed check: utilization, slices, keep-out, layers, input diodes, clock band, SRAM clock lead (`CHECK_ROUTED_ITEMS` limits the verdict to some items) |
| `make clock-report` | the clock tree by level and kind, and its share of sign-off's power |
| `make hold-report` | hold-repair cells by path class |
| `make eco-replay` | the route-step ECO replayed on its saved database, up to the router |
| `make drc-extra` | one drc run with the kit's extra rule decks, on the release GDS |
| `make scan-shift`, `make reset-xcheck` | final netlist: shift through every chain, controls known after reset |
| `make mbist-netlist` | final netlist: memory test runs, clean and with a fault on each macro, fail flags unloaded through the chains |
| `make mbist-power` | sign-off's power check with the activity of a clean memory test run |
| `make bist-timing` | worst memory test paths per class and corner on the routed design |
| `make eco-resume` | the route step's ECO run again from its saved database, after a router crash |
| `make layout-image` | the layout picture (`LAYOUT_ODB`, `LAYOUT_IMAGE`) |

The test command is `make ci`, which `.ci/run` calls.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/cases/` | top-level testbench and its generated cases |
| `model/` | bit-exact reference model |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | ORFS configuration, Tcl hooks and checks |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, design review and verification plan |
| `runs/` | run table, run records and the layout pictures |
| `views/` | committed text views of the hand-off (LEF, Liberty, SDC, manifest), made by `make views-refresh` |
