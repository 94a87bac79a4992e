# Mummichog-EQ

Mummichog-EQ is the burst trellis equalizer and soft demapper of a satellite
hub demodulator. It takes QPSK bursts of up to 512 symbols at one symbol per
cycle, runs a 16-state forward and backward add-compare-select pass over each
burst, and returns two 6-bit min-sum LLRs per symbol. It is built as one flat
hard macro on IHP SG13G2 at 115 MHz (8.70 ns at the slow corner), with seven
SRAM macros.

![Layout of run r12b](runs/layout_r12b.png)

The picture shows the final database of run r12b (made by `flow/layout_image.tcl`
and `flow/layout_image.py`): SRAM macros in grey, the monitor keep-out
hatched, the slice-placed state-metric and branch-metric registers in red,
standard cells in blue without fill, and TopMetal1 straps. Runs r11 and
r12 keep r10's floorplan and placement.

**Status: not signed off.** Run r12b (the flow scripts and `flow/config.mk` defaults of the commit
that added `runs/r12_grt_rounds.rst`; 5 threads; restarted from r10's
placement) is routed to GDS with 0 global-route overflow and 0
detailed-route violations. It adds repeaters on the clock tree to far leaf
buffers and repairs at global route in rounds, hold included
(`runs/r12_grt_rounds.rst`). On its final database `signoff run` passes
every check, DRC (the kit's main decks) and LVS included, but two open
ones: slack (setup -0.067 ns on 3 endpoints; hold -0.348 ns on 16 to 27
SRAM data and address inputs) and the project's own clock-band check.
The figures below come from r12b unless the table names another run, and
from the bench on the same commit. `runs/signoff.csv` records the main
figures of r12b's sign-off run (`signoff run --record`).

## Targets and measured results

The table gives each target of the specification against the figure
measured so far, with the run that produced it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, func, slow corner | 8.70 ns | setup WNS -0.067 ns after extraction (3 endpoints, 0.112 ns in all) | r12b, signoff |
| Clock, shift | 40.0 ns | setup met after extraction | r12b, signoff |
| Hold, slow and fast | >= 0 | -0.348 ns slow, -0.141 ns fast after extraction (16 to 27 endpoints, all SRAM inputs) | r12b, signoff |
| Clock-pin slew, typical | 150 ps | 129.5 ps worst, 0 of 4,949 pins over | r12b, signoff |
| Clock skew, insertion | measured | skew 1.482 ns, insertion 2.509 to 3.991 ns (mean 2.911 ns), slow corner, extracted; 54 pins beyond the project's 0.50 ns band | r12b, own routed check |
| Input stall, sustained 512-symbol bursts | 0 cycles | 0 | bench `test=workload` |
| Tail latency | N + 24 | N + 13 | bench `test=workload` |
| Placed cells | about 32,000 | 52,979 placed (r10), 57,144 routed (BM_W = 6) | r12b |
| Utilization | 52% | 53.1% routed (cells without fill, plus macros, over the core) | r12b, own routed check |
| Outline | about 1.6:1 | core 2337.60 x 1462.86 um (1.60:1) | r10 |
| Keep-out | 7% of core, no cells, no Metal1-5 | 489.3 um square, no cells or Metal1-5 shapes | r12b, own routed check |
| Slice registers | within 2 rows and 5 um | worst offset 0.00 um (1,056 registers) | r12b, own routed check |
| Scan | 8 chains, full scan | 8 chains of 618 or 619; shift simulation of the final netlist passes (5,085 bits) | r12b, `make scan-shift` |
| Layers | Metal2-5 signals, no TopMetal2 | as required | r12b, own routed check |
| Controls after reset (four-state) | no unknown | none unknown for 200 cycles in the final netlist | r12b, `make reset-xcheck` |
| Global-route overflow | 0 | 0 | r12b |
| Detailed-route violations | 0 | 0 (after two antenna rounds) | r12b |
| Static IR drop | 3% per rail | 0.127% VDD, 0.127% VSS (supplies at the TopMetal1 pins) | r12b, signoff |
| Power, workload at 8.70 ns, typical | reported | 97.04 mW | r12b, signoff |
| DRC, LVS | clean | DRC 0 markers (the kit's main rules; extra rules left out, see below); LVS passes (11 of 11) | r12b, signoff |
| Coverage | 90% lines and branches | 100% / 100% | `make function` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `make function` |

The planned size of 32,000 cells is not met at any allowed branch-metric
width. BM_W = 6 is the nearest (run record `runs/r01_first_synthesis.rst`).

## What is open

- Hold after extraction at the SRAM inputs (-0.348 ns slow, 16 to 27
  endpoints: data and address pins of the u_buf banks a2, b2, a1 and of
  the centroid store). The global-route hold round leaves the SRAM inputs
  out, since its buffers there overflowed the incremental route
  (GRT-0232, r10 and r12); the clock-tree stage meets them with placement
  parasitics and 0.06 ns in hand, which extraction does not keep.
- Setup after extraction (-0.067 ns, 3 endpoints in the add-compare-select
  loop of `u_acs_bwd`). The loop met in r11 and missed by 0.384 ns in
  r12c and 0.370 ns in r12d, so its slack moves with each routing.
- The project's clock band: 54 pins beyond 0.50 ns of the mean insertion
  (word-gated centroid registers behind far leaf buffers).
- Trials not adopted (`runs/r12_grt_rounds.rst`): an earlier clock on the
  centroid SRAM (r12c: setup -0.384 ns, one net over its load limit), and
  a last repair round after the antenna step at global route (r12d:
  +0.11 ns at global route, but -0.370 ns extracted in the same
  `u_acs_bwd` loop; electrical passes). The routed
  ECO stage (`flow/eco.tcl`, `make eco`) stays a trial: its incremental
  detailed route did not converge (`runs/r11_clock_leaves.rst`, section 5).
- DRC is judged with the kit's main decks only (`decks.extra_rules =
  false`, which the sign-off command allows over 10,000 cells, as at a
  release, and notes on every run). On r11 and r12b the main decks found 0
  markers. An earlier run of r11 with the extra rules found 0 markers in
  five of the six extra decks; the sixth had not ended after 2 h 55 min,
  so the extra rules stay unjudged.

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
| `make eco` | the routed ECO stage on the final database (trial, `flow/eco.tcl`) into the `eco` variant |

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
