# Mummichog-EQ

Mummichog-EQ is the burst trellis equalizer and soft demapper of a satellite
hub demodulator. It takes QPSK bursts of up to 512 symbols at one symbol per
cycle, runs a 16-state forward and backward add-compare-select pass over each
burst, and returns two 6-bit min-sum LLRs per symbol. It is built as one flat
hard macro on IHP SG13G2 at 115 MHz (8.70 ns at the slow corner), with seven
SRAM macros.

![Layout of run r16](runs/layout_r16.png)

The picture shows the final database of run r16 on the fixed outline
(made by `flow/layout_image.tcl` and `flow/layout_image.py`): SRAM macros
in grey, the monitor keep-out hatched, the slice-placed state-metric and
branch-metric registers in red, standard cells in blue without fill, and
TopMetal1 straps. r16 has not passed sign-off (below).

**Status: not signed off on the fixed outline.** The last SIGNOFF PASS is
run r12f (commit `73ef0fc`), on r10's derived core of 2337.60 x 1462.86 um,
with stages joined from four runs. The flow now fixes the outline of
specification section 9 (core 2365.92 x 1477.98 um, die 2386.08 x 1500.66
um), pins 14 threads for every stage, clocks each SRAM on a branch of its
own 0.80 ns ahead of its registers, routes clock nets on Metal4 and Metal5,
balances the gated branches, and puts an antenna diode beside each input's
first gate. Run r16 is the first run of that flow from an empty build
folder (commit `be72b3b`, 2 h 22 min to the hand-off views). Sign-off read
its database as below (the run was stopped before drc and lvs): slack
passed 42 of 42 items and clocks 10 of 10, and electrical failed on two
nets. The route-step ECO has since gained an electrical repair, a second
diode pass and a placement fix (commits `477695c`, `01b98b9`, `ed1cd93`),
and no run of those scripts has reached GDS yet (run r16b stopped in the
ECO's placement check, `runs/r16_closure.rst`). The figures below come
from r16 unless the table names another run. The RTL is frozen from
`73ef0fc`.

## Targets and measured results

The table gives each target of the specification against the figure
measured so far, with the run that produced it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, func and shift, slow corner | 8.70 ns, 40.0 ns | setup +0.038 ns after the route-step ECO (its own extraction); sign-off's slack check passed 42 of 42 items | r16 |
| Hold, slow and fast | >= 0 | +0.093 ns after the route-step ECO (its own extraction); passed at sign-off | r16 |
| Slew and load limits | the kit's | 2 nets over: 0.46 pF scan hop (limit 0.30 pF, 3.01 ns slew against 2.51 ns), 0.61 pF (limit 0.60 pF) | r16, signoff |
| SRAM clock ahead of its registers | at or ahead | lead 0.59 to 0.80 ns on the six bank SRAMs, 0.19 ns on the centroid store (extracted, slow corner) | r16, own routed check |
| Register clock spread | 0.50 ns of the mean (own) | insertion 2.479 to 3.631 ns (mean 2.893 ns), skew 1.152 ns; 36 pins beyond the band (r12f: 1.482 ns, 54 pins) | r16, own routed check |
| Input stall, sustained 512-symbol bursts | 0 cycles | 0 | bench `test=workload` |
| Tail latency | N + 24 | N + 13 | bench `test=workload` |
| Placed cells | about 32,000 | 57,124 routed (BM_W = 6) | r16, own routed check |
| Utilization | 52% | 52.0% routed (cells without fill, plus macros, over the core) | r16, own routed check |
| Outline | about 1.6:1, fixed at RTL freeze | core 2365.92 x 1477.98 um (1.60:1), die 3,580,703 um2 | r16 |
| Keep-out | 7% of core, no cells, no Metal1-5 | 494.7 um square, no cells or Metal1-5 shapes | r16, own routed check |
| Slice registers | within 2 rows and 5 um | worst offset 0.00 um (1,056 registers) | r16, own routed check |
| Input antenna diodes | beside each input's first gate | 18 of 34 gates; 16 hold buffers put on sample inputs at global route stood without one | r16, own routed check |
| Scan | 8 chains, full scan | 8 chains of 618 or 619 | r16 placement |
| Layers | Metal2-5 signals, no TopMetal2 | as required | r16, own routed check |
| Global-route overflow | 0 | 0 | r16 |
| Detailed-route violations | 0 | 0 (after the flow's antenna rounds and the ECO's route) | r16 |
| DRC, LVS | clean | not run on the fixed outline (r16's sign-off was stopped before them); r12f: DRC 0 markers on the main decks, LVS 11 of 11 | r12f, signoff |
| Coverage | 90% lines and branches | 100% / 100% | `make function` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `make function` |

The planned size of 32,000 cells is not met at any allowed branch-metric
width. BM_W = 6 is the nearest (run record `runs/r01_first_synthesis.rst`).

## What is open

- A run of the current flow to GDS and a full sign-off of it. Every item
  in `signoff/pending` comes from r16 and has a fix in the flow that has
  not yet been run to GDS: the electrical repair and the second diode pass
  in the route-step ECO, and the placement of resized slice registers.
- The register clock band (36 pins beyond 0.50 ns of the mean in r16), and
  the centroid store's SRAM branch, whose straight line crosses the
  monitor keep-out, so one hop runs round it and its lead fell from
  0.80 ns at the tree stage to 0.19 ns after routing.
- Reproduction. The IO placer gave 16 west pins different positions in two
  runs of the same scripts on 14 threads (r16 and r17, up to 6.7 um apart;
  every stage before it gave the same database). Until the pins are placed
  by script at fixed positions, a run from an empty build folder cannot
  give r16's database bit for bit.
- The hand-off views in `views/` are built from r12f's database and are
  refreshed from the release run (`make handoff views-refresh
  integration-tables`); `doc/integration.rst` carries r12f's figures until
  then.
- The views' own check on r16's views (`make check-views`): setup and
  hold of every input agree with flat timing within 0.1 ps at all three
  corners, and the LEF's size, pins, supply straps and keep-out opening
  match the database, but the models' clock-to-output of
  `status_len_error` and `status_cfg_error` is 26 to 40 ps early against
  the 25 ps tolerance. These outputs drive about 0.5 pF of their own
  net inside the block, between the model's load points.
- DRC with the kit's extra decks (`make drc-extra`, over three hours) has
  not been run on a database of the fixed outline. On r11 five of the six
  extra decks found 0 markers; the sixth had not ended after 2 h 55 min.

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
| `make signoff` | the flow to GDS and the hand-off views, then `signoff run` and the project's own checks |
| `make handoff` | the hand-off views of the routed database (GDS, LEF, Liberty per corner, netlists, SPEF, SDC, manifest) |
| `make check-views` | the views' own check: Liberty against flat timing of the routed block, LEF against the database |
| `make check-routed` | the routed check: utilization, slices, keep-out, layers, input diodes, clock band, SRAM clock lead |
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
