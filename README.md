# Mummichog-EQ

Mummichog-EQ is the burst trellis equalizer and soft demapper of a satellite
hub demodulator. It takes QPSK bursts of up to 512 symbols at one symbol per
cycle, runs a 16-state forward and backward add-compare-select pass over each
burst, and returns two 6-bit min-sum LLRs per symbol. It is built as one flat
hard macro on IHP SG13G2 at 115 MHz (8.70 ns at the slow corner), with seven
SRAM macros.

![Layout of run r24](runs/layout_r24.png)

The picture shows the final database of run r24 on the fixed outline
(made by `flow/layout_image.tcl` and `flow/layout_image.py`): SRAM macros
in grey, the monitor keep-out hatched, the slice-placed state-metric and
branch-metric registers in red, standard cells in blue without fill and
decap cells, and TopMetal1 straps.

**Status: release 1.1 (run r24) is signed off: `signoff run --release`
ended SIGNOFF PASS on r24 with the committed views and figures, and every
own check passes, the register clock band among them.** Release 1.1 is
commit `2616141`, the one that carries `runs/release_1_1.rst`; release
1.0 (commit `40c980c`, run r19) is the one before it. Run r24 is commit `c721607` in a clean checkout with an
empty build folder (`make signoff` with `--record`, 14 threads, 04:21 to
06:18 UTC to GDS, 07:09 with sign-off and own checks), with the layout
changes of this revision: a copy of each clock gate beside each placed
group of its registers, a smaller tree (1,736 buffers, was 2,454), a
route-step ECO that trims the routed clock band before its repairs,
estimates the nets it makes and leaves antenna diodes out of the fanout,
decap cells in every free site (103,813 cells, 1.27 mm2, about 4.75 nF),
and hand-off netlists with every cell that holds a device
(`runs/r24_closure.rst`). The views and `runs/signoff.csv` are r24's,
committed after its run; that run's own sign-off therefore failed
`rebuilt` (r23's views were committed then) and `clocks` (on r23's
pending row, whose item now passes), and passed every other check. The
figures below come from r24 unless the table names another run. The RTL
is frozen from `73ef0fc`.

To rebuild release 1.0: `git checkout 40c980c` and `make signoff` in a
clean checkout with an empty build folder (the layout of r19; its target
exits 1 on the own clock band, as its record says).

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

- The planned size of about 32,000 cells is not met (56,227 routed at
  BM_W = 6, the smallest allowed width).
- The SRAMs have no test path inside the block: their BIST ports are
  tied off (integration notes, section 9).
- `make signoff` has not been run from an empty build folder on the
  release commit: on r24's own commit it failed only `rebuilt` and
  `clocks`, as the status above says, and on the release commit in
  r24's build folder (stages up to date; views, sign-off and own checks
  run again) it exited 0 with SIGNOFF PASS (`runs/release_1_1.rst`,
  section 1).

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
