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

**Status: not signed off.** The design is placed and has a clock tree, but
global routing does not converge yet, so there is no routed database, GDS or
final netlist, and the whole sign-off ends SIGNOFF OPEN with every check that
reads them listed in `signoff/pending`. The figures below come from commit
`14f8e7b`: flow runs r04 (placement), r06 (clock tree), r08 (placement of
that commit by `make ci` in a clean clone), and the bench on that commit.

## Targets and measured results

The table gives each target of the specification against the figure
measured so far, with the run that produced it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, func, slow corner | 8.70 ns | setup WNS +0.015 ns at placement of this commit's RTL; +0.004 ns after the clock tree of the earlier RTL (placement parasitics) | r08, r06 |
| Clock, shift | 40.0 ns | setup WNS +25.2 ns after the clock tree | r06 |
| Hold, slow and fast | >= 0 | func +0.068 / +0.058 ns; shift -0.147 / -0.098 ns (reset removal) | r06 |
| Input stall, sustained 512-symbol bursts | 0 cycles | 0 | bench `test=workload` |
| Tail latency | N + 24 | N + 13 | bench `test=workload` |
| Placed cells | about 32,000 | 52,092 (BM_W = 6); 54,512 after the clock tree | r04, r06 |
| Utilization | 52% | 52.1% placed; 54.9% after the clock tree | r04, r06 |
| Outline | about 1.6:1 | core 2296.80 x 1436.40 um (1.60:1) | r04 |
| Keep-out | 7% of core, no cells, no Metal1-5 | empty of cells and Metal1-5 | r06, own check |
| Slice registers | within 2 rows and 5 um | worst offset 0.00 um (1,056 registers, before routing) | r06, own check |
| Scan | 8 chains, full scan | 8 chains of 605 or 606; shift simulation passes on the clock-tree netlist | r04, r06 |
| Clock skew, insertion | measured | 0.523 ns, mean 2.838 ns (placement parasitics) | r06 |
| Global-route overflow | 0 | 3,770 at best, over the back-to-back SRAM stacks | r06 |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |
| Coverage | 90% lines and branches | 100% / 100% | `make function` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `make function` |

The planned size of 32,000 cells is not met at any allowed branch-metric
width. BM_W = 6 is the nearest (run record `runs/r01_first_synthesis.rst`).

## What is open

- Global routing over the two back-to-back SRAM stacks, which sit flush with
  the core edge, so nets between their pin bands have one way round
  (`runs/r06_north_band.rst`). Detailed routing, antenna repair, fill and
  GDS follow.
- Utilization after the clock tree (54.9%) is above the 52% target, driven
  by the clock buffers and hold buffers.
- Reset removal in shift mode at the synchronizer (hold is repaired with the
  functional constraints only).
- The whole `signoff run` with a routed database, and the project's routed
  checks on it (`make signoff`).
- The clock tree and routing of the RTL with the sample copies (r08 was
  taken to placement only).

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
