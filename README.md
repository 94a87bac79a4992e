# Mummichog-EQ

Mummichog-EQ is the burst trellis equalizer and soft demapper of a satellite
hub demodulator. It takes QPSK bursts of up to 512 symbols at one symbol per
cycle, runs a 16-state forward and backward add-compare-select pass over each
burst, and returns two 6-bit min-sum LLRs per symbol. It is built as one flat
hard macro on IHP SG13G2 at 115 MHz (8.70 ns at the slow corner), with seven
SRAM macros.

![Layout of run r10](runs/layout_r10.png)

The picture shows the database of run r10 after global route: SRAM macros in grey, the
monitor keep-out hatched, the slice-placed state-metric and branch-metric
registers in red, and TopMetal1 straps.

**Status: not signed off.** Run r10 (commit `86e301c`, flow from the
committed scripts on 5 threads) is the first run through detailed
routing: global route without overflow, and detailed route without
violations after 4 iterations, before the flow's antenna rounds.
The figures below come from that run, from its clock-tree database where
it is so marked, and from the bench on the same commit. What the sign-off
command has judged on it is listed under "What is open".

## Targets and measured results

The table gives each target of the specification against the figure
measured so far, with the run that produced it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, func, slow corner | 8.70 ns | setup WNS -0.026 ns after the clock tree (placement parasitics), +0.003 ns at global route | r10 |
| Clock, shift | 40.0 ns | setup WNS +25.3 ns after the clock tree | r10 |
| Hold, slow and fast | >= 0 | func +0.060 / +0.055 ns, shift +0.060 / +0.055 ns after the clock tree (placement parasitics) | r10 |
| Input stall, sustained 512-symbol bursts | 0 cycles | 0 | bench `test=workload` |
| Tail latency | N + 24 | N + 13 | bench `test=workload` |
| Placed cells | about 32,000 | 52,979 placed, 55,940 after global route (BM_W = 6) | r10 |
| Utilization | 52% | 50.5% placed, 52.2% after global route | r10 |
| Outline | about 1.6:1 | core 2337.60 x 1462.86 um (1.60:1) | r10 |
| Keep-out | 7% of core, no cells, no Metal1-5 | empty of cells, rows and Metal1-5 at placement | r10, own check |
| Slice registers | within 2 rows and 5 um | 1,056 registers on their sites at placement | r10, own check |
| Scan | 8 chains, full scan | 8 chains of 618 or 619 (4,947 registers) | r10, own check |
| Global-route overflow | 0 | 0 | r10 |
| Detailed-route violations | 0 | 0 after 4 iterations | r10 |
| Static IR drop | 3% per rail | not judged yet | |
| DRC, LVS | clean | not judged yet | |
| Coverage | 90% lines and branches | 100% / 100% | `make function` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `make function` |

The planned size of 32,000 cells is not met at any allowed branch-metric
width. BM_W = 6 is the nearest (run record `runs/r01_first_synthesis.rst`).

## What is open

- The whole `signoff run` on the routed database of r10, and the
  project's routed checks on it (`make signoff`). Every check that needs the
  final database stands in `signoff/pending` until it has passed.
- Hold after extraction. Hold is repaired on the clock tree only, because
  the flow's hold repair at global route overflowed the incremental route
  (`runs/r10_global_route.rst`). A routed ECO for what extraction still
  shows is not written yet.
- Setup after the clock tree reads -0.026 ns with placement parasitics and
  +0.003 ns at global route, so it has no margin for extraction.
- Clock skew and insertion delay of the r10 tree are not measured yet.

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
| `make signoff` | the flow to GDS, then `signoff run` and the project's own checks |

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
