# Mummichog-EQ

Mummichog-EQ is the burst trellis equalizer and soft demapper of a satellite
hub demodulator. It takes QPSK bursts of up to 512 symbols at one symbol per
cycle, runs a 16-state forward and backward add-compare-select pass over each
burst, and returns two 6-bit min-sum LLRs per symbol. It is built as one flat
hard macro on IHP SG13G2 at 115 MHz (8.70 ns at the slow corner), with seven
SRAM macros.

![Layout of run r12f](runs/layout_r12f.png)

The picture shows the final database of run r12f (made by `flow/layout_image.tcl`
and `flow/layout_image.py`): SRAM macros in grey, the monitor keep-out
hatched, the slice-placed state-metric and branch-metric registers in red,
standard cells in blue without fill, and TopMetal1 straps. Runs r11 to
r12f keep r10's floorplan and placement.

**Status: signed off (SIGNOFF PASS).** Run r12f (the flow scripts and `flow/config.mk`
defaults of the commit that added its record to `runs/r12e_route_eco.rst`;
the route step on 10 threads) takes r12b's clock tree and global route,
routes to GDS with 0 global-route overflow and 0 detailed-route
violations, and mends the last timing misses at the end of the route
step, on extracted parasitics (`flow/drt_eco.tcl`: 11 cells resized, 5
setup and 128 hold buffers, only the changed nets routed again).
On its final database `signoff run` passes all 29 checks, DRC (the kit's
main decks) and LVS included, and ends SIGNOFF PASS. The project's own
clock-band check stays open. The
figures below come from r12f unless the table names another run, and from
the bench on the same commit. `runs/signoff.csv` records the main figures
of r12f's sign-off run (`signoff run --record`). The RTL is frozen from
this commit.

## Targets and measured results

The table gives each target of the specification against the figure
measured so far, with the run that produced it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, func, slow corner | 8.70 ns | setup WNS +0.085 ns after extraction (+1.866 typical, +2.687 fast) | r12f, signoff |
| Clock, shift | 40.0 ns | setup WNS +24.08 ns after extraction, slow corner | r12f, signoff |
| Hold, slow and fast | >= 0 | +0.169 ns slow, +0.113 ns typical, +0.087 ns fast after extraction, both modes | r12f, signoff |
| Clock-pin slew, typical | 150 ps | 129.5 ps worst, 0 of 4,949 pins over (r12f's clock tree is r12b's; its clocks check passes) | r12b, signoff |
| Clock skew, insertion | measured | skew 1.482 ns, insertion 2.509 to 3.990 ns (mean 2.912 ns), slow corner, extracted; 54 pins beyond the project's 0.50 ns band | r12f, own routed check |
| Input stall, sustained 512-symbol bursts | 0 cycles | 0 | bench `test=workload` |
| Tail latency | N + 24 | N + 13 | bench `test=workload` |
| Placed cells | about 32,000 | 52,979 placed (r10), 57,373 routed (BM_W = 6) | r12f |
| Utilization | 52% | 53.2% routed (cells without fill, plus macros, over the core) | r12f, own routed check |
| Outline | about 1.6:1 | core 2337.60 x 1462.86 um (1.60:1) | r10 |
| Keep-out | 7% of core, no cells, no Metal1-5 | 489.3 um square, no cells or Metal1-5 shapes | r12f, own routed check |
| Slice registers | within 2 rows and 5 um | worst offset 0.00 um (1,056 registers) | r12f, own routed check |
| Scan | 8 chains, full scan | 8 chains of 618 or 619; shift simulation of the final netlist passes (5,085 bits) | r12f, `make scan-shift` |
| Layers | Metal2-5 signals, no TopMetal2 | as required | r12f, own routed check |
| Controls after reset (four-state) | no unknown | none unknown for 200 cycles in the final netlist | r12f, `make reset-xcheck` |
| Global-route overflow | 0 | 0 | r12f |
| Detailed-route violations | 0 | 0 (after the flow's two antenna rounds, and again after the ECO's route and its antenna round) | r12f |
| Static IR drop | 3% per rail | 0.127% VDD, 0.127% VSS (supplies at the TopMetal1 pins) | r12f, signoff |
| Power, workload at 8.70 ns, typical | reported | 97.10 mW | r12f, signoff |
| DRC, LVS | clean | DRC 0 markers (the kit's main rules; extra rules left out, see below); LVS passes (11 of 11) | r12f, signoff |
| Coverage | 90% lines and branches | 100% / 100% | `make function` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `make function` |

The planned size of 32,000 cells is not met at any allowed branch-metric
width. BM_W = 6 is the nearest (run record `runs/r01_first_synthesis.rst`).

## What is open

- The project's clock band: 54 pins beyond 0.50 ns of the mean insertion
  (word-gated centroid registers behind far leaf buffers, up to 3.990 ns
  against a mean of 2.912 ns). These registers capture the centroid
  SRAM's read data, so their late clock adds to setup slack on that path;
  the band is the project's own target and is listed in `signoff/pending`.
- The timing ECO's margins (0.10 ns setup and hold) are judged on cells
  that it adds without wire until the step's closing extraction. On r12f
  that extraction and sign-off agree (+0.085 ns setup, +0.087 ns hold at
  their worst corners).
- Run r12e (the same ECO, extracted inside the router's session) lost the
  router's patch wires and failed sign-off's routing and DRC checks; it is
  not adopted (`runs/r12e_route_eco.rst`, section 4).
- Trials not adopted (`runs/r12_grt_rounds.rst`, `runs/r12e_route_eco.rst`):
  an earlier clock on the centroid SRAM (r12c), a last repair round after
  the antenna step at global route (r12d), and a hold round for the SRAM
  inputs on the clock tree (r13: SRAM hold met, but setup -0.203 ns and a
  shift-mode port skew of 1.297 ns against 1.2 ns). A routed ECO in a new
  session was tried again and dropped: the detailed router misreads
  stored wires with extended ends (DRT-1010) and, past that, routed every
  net again beside its stored wires.
- DRC is judged with the kit's main decks only (`decks.extra_rules =
  false`, which the sign-off command allows over 10,000 cells, as at a
  release, and notes on every run). On r11, r12b and r12f the main decks
  found 0 markers. An earlier run of r11 with the extra rules found 0
  markers in five of the six extra decks; the sixth had not ended after
  2 h 55 min, so the extra rules stay unjudged.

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
