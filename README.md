# Mummichog-EQ

Mummichog-EQ is the burst trellis equalizer and soft demapper of a satellite
hub demodulator. It takes QPSK bursts of up to 512 symbols at one symbol per
cycle, runs a 16-state forward and backward add-compare-select pass over each
burst, and returns two 6-bit min-sum LLRs per symbol. It is built as one flat
hard macro on IHP SG13G2 at 115 MHz (8.70 ns at the slow corner), with seven
SRAM macros.

![Placed layout of run r04](runs/layout_placed.png)

The picture shows the placed database of run r04: SRAM macros in grey, the
monitor keep-out hatched, the slice-placed state-metric and branch-metric
registers in red, and TopMetal1 straps.

**Status: not signed off.** The design is placed but not yet routed, and the
whole sign-off has not been run. The figures below come from commit
`bb93b8c` (flow run r04) and the bench run on that commit.

## Targets and measured results

The table gives each target of the specification against the figure
measured so far, with the run that produced it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, func, slow corner | 8.70 ns | setup WNS -0.235 ns at placement | r04 |
| Clock, shift | 40.0 ns | setup WNS +25.6 ns at placement | r04 |
| Hold, slow and fast | >= 0 | -0.298 / -0.111 ns, ideal clocks, before repair | r04 |
| Input stall, sustained 512-symbol bursts | 0 cycles | 0 | bench `test=workload` |
| Tail latency | N + 24 | N + 13 | bench `test=workload` |
| Placed cells | about 32,000 | 52,092 (BM_W = 6) | r04 |
| Utilization | 52% | 52.1% | r04 |
| Outline | about 1.6:1 | core 2296.80 x 1436.40 um (1.60:1) | r04 |
| Keep-out | 7% of core, no cells, no Metal1-5 | empty of cells and Metal1-5 | r04, placed check |
| Slice registers | within 2 rows and 5 um | 1,056 on their sites (placement) | r04, placed check |
| Scan | 8 chains, full scan | 8 chains of 605 or 606 | r04, placed check |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |
| Coverage | 90% lines and branches | 100% / 100% | `make function` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `make function` |

The planned size of 32,000 cells is not met at any allowed branch-metric
width. BM_W = 6 is the nearest (run record `runs/r01_first_synthesis.rst`).

## What is open

- Clock tree, routing, antenna repair, fill and GDS.
- The whole `signoff run`, the sign-off scripts of the project (clock skew,
  scan shift through the final netlist, four-state reset simulation, slice
  offsets after routing) and `make signoff`.
- The worst setup path at placement (sample broadcast into the branch-metric
  units) and the global-route overflow of the trial route (`runs/r04_placement.rst`).
- The outline is derived at every run until RTL freeze.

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
| `doc/` | specification, interface, design review and verification plan |
| `runs/` | run table, run records and the layout picture |
