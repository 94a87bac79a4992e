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
committed scripts on 5 threads) is the first run routed to GDS: global
route without overflow, detailed route without violations, no antenna
violations. On its final database the sign-off command passes size,
structure, crossings, equivalence, RTL match, routing, antenna,
placement, parasitics, corners, grid, macros, IR drop, SDC, exceptions,
constrained, power and the gate-level bench, and leaves slack, clocks and electrical open (`runs/r10_signoff.rst`).
The figures below come from that run and from the bench on the same commit.

## Targets and measured results

The table gives each target of the specification against the figure
measured so far, with the run that produced it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, func, slow corner | 8.70 ns | setup WNS -0.621 ns after extraction (161 endpoints) | r10, signoff |
| Clock, shift | 40.0 ns | setup met after extraction | r10, signoff |
| Hold, slow and fast | >= 0 | -0.411 ns slow, -0.371 ns fast after extraction (29 to 44 endpoints) | r10, signoff |
| Clock-pin slew, typical | 150 ps | up to 997 ps (102 of 4,949 pins over) | r10, signoff |
| Clock skew, insertion | measured | skew 1.138 ns, insertion 2.339 to 3.477 ns (mean 2.760 ns), slow corner, extracted | r10, `make check-routed` |
| Input stall, sustained 512-symbol bursts | 0 cycles | 0 | bench `test=workload` |
| Tail latency | N + 24 | N + 13 | bench `test=workload` |
| Placed cells | about 32,000 | 52,979 placed, 55,971 routed (BM_W = 6) | r10 |
| Utilization | 52% | 52.2% routed (cells without fill, plus macros, over the core) | r10, `make check-routed` |
| Outline | about 1.6:1 | core 2337.60 x 1462.86 um (1.60:1) | r10 |
| Keep-out | 7% of core, no cells, no Metal1-5 | 489.3 um square, no cells or Metal1-5 shapes | r10, `make check-routed` |
| Slice registers | within 2 rows and 5 um | worst offset 0.00 um (1,056 registers) | r10, `make check-routed` |
| Scan | 8 chains, full scan | 8 chains of 618 or 619; shift simulation of the final netlist passes | r10, `make scan-shift` |
| Layers | Metal2-5 signals, no TopMetal2 | as required | r10, `make check-routed` |
| Controls after reset (four-state) | no unknown | none unknown for 200 cycles in the final netlist | r10, `make reset-xcheck` |
| Global-route overflow | 0 | 0 | r10 |
| Detailed-route violations | 0 | 0 | r10 |
| Static IR drop | 3% per rail | 0.13% VDD, 0.16% VSS (supplies at the TopMetal1 pins) | r10, signoff |
| DRC, LVS | clean | not judged yet | |
| Coverage | 90% lines and branches | 100% / 100% | `make function` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `make function` |

The planned size of 32,000 cells is not met at any allowed branch-metric
width. BM_W = 6 is the nearest (run record `runs/r01_first_synthesis.rst`).

## What is open

- Setup after extraction (-0.621 ns), in the data path from the slice-2
  read capture to the backward branch-metric registers.
- Hold after extraction and clock-pin slew: some tree leaf nets have
  edges near 1 ns after routing, which delay their registers' clocks by up
  to 1 ns. Hold is repaired on the clock tree only, and no routed ECO
  exists yet.
- The slew limit on 9 pins (test enables of the forward clock gates).
- Clock skew of 1.138 ns against the project's own 0.50 ns band.
- DRC and LVS by the sign-off command, which had not ended when this
  README was written; they stand in `signoff/pending`.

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
