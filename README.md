# Mummichog-EQ

Mummichog-EQ is the burst trellis equalizer and soft demapper of a satellite
hub demodulator. It takes QPSK bursts of up to 512 symbols at one symbol per
cycle, runs a 16-state forward and backward add-compare-select pass over each
burst, and returns two 6-bit min-sum LLRs per symbol. It is built as one flat
hard macro on IHP SG13G2 at 115 MHz (8.70 ns at the slow corner), with seven
SRAM macros.

![Layout of run r11](runs/layout_r11.png)

The picture shows the final database of run r11 (made by `flow/layout_image.tcl`
and `flow/layout_image.py`): SRAM macros in grey, the monitor keep-out
hatched, the slice-placed state-metric and branch-metric registers in red,
standard cells in blue without fill, and TopMetal1 straps. Run r11 keeps
r10's floorplan and placement.

**Status: not signed off.** Run r11 (commit `43c7cd2`, base flow from the
committed scripts on 5 threads, restarted from r10's placement) is routed to GDS with
0 global-route overflow and 0 detailed-route violations. It adds buffers
for the far sinks of small clock nets, repair with the parasitics that
sign-off extracts, and scan-enable repair at global route
(`runs/r11_clock_leaves.rst`). On its final database `signoff run` passes
every check, DRC and LVS included, but four
open ones: setup (-0.639 ns), hold (-0.485 ns), one electrical net, and
the record of a signed-off run. It passes LVS and the clock-slew check
that r10 missed. The figures below come from r11 unless
the table names r10, and from the bench on the same commit.

## Targets and measured results

The table gives each target of the specification against the figure
measured so far, with the run that produced it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, func, slow corner | 8.70 ns | setup WNS -0.639 ns after extraction (35 endpoints, TNS -5.1 ns) | r11, signoff |
| Clock, shift | 40.0 ns | setup met after extraction | r11, signoff |
| Hold, slow and fast | >= 0 | -0.485 ns slow, -0.373 ns fast after extraction (53 to 89 endpoints) | r11, signoff |
| Clock-pin slew, typical | 150 ps | 145.8 ps worst, 0 of 4,949 pins over | r11, signoff |
| Clock skew, insertion | measured | skew 1.297 ns, insertion 2.528 to 3.825 ns (mean 2.920 ns), slow corner, extracted; 54 pins beyond the project's 0.50 ns band | r11, own routed check |
| Input stall, sustained 512-symbol bursts | 0 cycles | 0 | bench `test=workload` |
| Tail latency | N + 24 | N + 13 | bench `test=workload` |
| Placed cells | about 32,000 | 52,979 placed (r10), 56,598 routed (BM_W = 6) | r11 |
| Utilization | 52% | 52.7% routed (cells without fill, plus macros, over the core) | r11, own routed check |
| Outline | about 1.6:1 | core 2337.60 x 1462.86 um (1.60:1) | r10 |
| Keep-out | 7% of core, no cells, no Metal1-5 | 489.3 um square, no cells or Metal1-5 shapes | r11, own routed check |
| Slice registers | within 2 rows and 5 um | worst offset 0.00 um (1,056 registers) | r11, own routed check |
| Scan | 8 chains, full scan | 8 chains of 618 or 619; shift simulation of the final netlist passes (5,085 bits) | r11, `make scan-shift` |
| Layers | Metal2-5 signals, no TopMetal2 | as required | r11, own routed check |
| Controls after reset (four-state) | no unknown | none unknown for 200 cycles in the final netlist | r11, `make reset-xcheck` |
| Global-route overflow | 0 | 0 | r11 |
| Detailed-route violations | 0 | 0 | r11 |
| Static IR drop | 3% per rail | 0.15% VDD, 0.17% VSS (supplies at the TopMetal1 pins) | r11, signoff |
| Power, workload at 8.70 ns, typical | reported | 95.97 mW (clock 13.8 mW, SRAMs 34.1 mW) | r11, signoff |
| DRC, LVS | clean | DRC 0 markers (the kit's main rules; extra rules left out, see below); LVS passes (11 of 11) | r11, signoff (build/signoff_r11drc) |
| Coverage | 90% lines and branches | 100% / 100% | `make function` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `make function` |

The planned size of 32,000 cells is not met at any allowed branch-metric
width. BM_W = 6 is the nearest (run record `runs/r01_first_synthesis.rst`).

## What is open

- Setup after extraction (-0.639 ns, 35 endpoints): SRAM read data of
  the centroid store into the forward centroid registers.
- Hold after extraction (-0.485 ns): scan inputs of word-gated centroid
  registers. Their clock passes level-4 tree nets that reach far leaf
  buffers (one carries 543 fF), which also spread the insertion delay
  (the project's clock band fails with 54 pins).
- One net over its load and slew limits (fanout4596, 718.7 fF).
- The routed ECO stage (`flow/eco.tcl`, `make eco`, a trial) repairs
  these on the extracted database, but routing its changes failed
  incrementally (the detailed router routes guided nets again beside
  their stored wires: over 200,000 violations), and routing the whole
  block again, though clean, gave setup -1.038 ns and hold -0.233 ns in
  the stage's own extraction (TNS -32.0 ns). It is not used and not part
  of `make signoff` (`runs/r11_clock_leaves.rst`, section 5).
- DRC is judged with the kit's main decks only (`decks.extra_rules =
  false`, which the sign-off command allows over 10,000 cells, as at a
  release, and notes on every run). On r11 the main decks found 0 markers
  in 22 minutes. An earlier run with the extra rules found 0 markers in
  five of the six extra decks; the sixth had not ended after 2 h 55 min,
  so the extra rules stay unjudged.
- No signed-off run is recorded in `runs/signoff.csv` yet.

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
