# Mummichog-EQ

Mummichog-EQ is the burst trellis equalizer and soft demapper of a satellite
hub demodulator. It takes QPSK bursts of up to 512 symbols at one symbol per
cycle, runs a 16-state forward and backward add-compare-select pass over each
burst, and returns two 6-bit min-sum LLRs per symbol. It is built as one flat
hard macro on IHP SG13G2 at 115 MHz (8.70 ns at the slow corner), with seven
SRAM macros.

![Layout of run r28](runs/layout_r28.png)

The picture shows the final database of run r28 (after `make eco-final`)
on the fixed outline (made by `make layout-image`): SRAM macros in grey,
the monitor keep-out hatched, the slice-placed state-metric and
branch-metric registers in red, the memory test's sequencer and collar
registers in orange, standard cells in blue without fill and decap cells,
and TopMetal1 straps.

**Status: release 1.1 (run r24) is the signed-off release. The present
design (release 1.1 with the memory built-in self-test of specification
section 10.2, and the repairs below) is signed off on run r28: `signoff
run --record` gave SIGNOFF PASS with 31 checks (rebuilt 11 of 11, slack
42 of 42, faults 16 of 16), and every own check of `make signoff`
passed.** Release 2.0 is not declared: its release run and record are
deferred.

Run r28 (`runs/r28_run.rst`) is `make signoff` from an empty build folder
on commit `dc838ce`, with three repairs: hold-off rule 3 also counts the
LLRs not yet handed over (N + 20 beside N + 11 words still to read), so a
burst behind an output stall meets N + 24; the core reset is asserted at
the first `clk` edge after `rst_n` falls, so no SRAM input changes
between edges (`make sram-reset`); and `scan_en` is timed in shift. That
run's routed check failed one item (a slice register moved 22 um by the
route step's ECO); `make eco-final` now puts slice registers back on
their sites and repairs antennas after its route (`119ba30`, `ad402d3`),
and r28's final stage was made again from its routed database with those
steps (section 3 of the run record). Sign-off and the own checks above
are on that database, with commit `d88b657`'s views (label r28), which
are the ones in `views/`; `runs/signoff.csv` is from that sign-off.

Run r29 (`runs/r29_run.rst`) is `make signoff` from an empty build folder
on the present scripts (commit `40700a6`, with the bench of `0eeafb6`,
whose `mbist` case also resets the block at a read and at a write of a
memory test run and then runs the test again). It exited 0 with SIGNOFF
PASS (31 checks, rebuilt 11 of 11, bench 15 of 15, gatesim 24 of 24) and
every own check passing, and every figure, view and sign-off record equals
r28's; the tables' r28 figures hold for r29. The figures in the second
table come from r24 unless a row names a later run.

To rebuild release 1.1 or 1.0: `git checkout 2616141` (or `40c980c`) and
`make signoff` in a clean checkout with an empty build folder.

Release 2.0's memory test, as measured:

| Item | Target | Measured | Run |
|---|---|---|---|
| Clean memory test run | done at the stated cycle, fail low | 11,784 edges from the request in an idle block (102.5 us) | bench `test=mbist_faults`, `make mbist-netlist` on r28 |
| Injected faults | each macro's flag alone | 7 classes on each of 7 macros raise `mbist_fail` (RTL); the faulty macro's flag alone in a scan unload (final netlist, one fault on each macro) | bench `test=mbist_faults`, `make mbist-netlist` on r28 |
| Requests during traffic, reset, scan shift | LLRs bit-exact, enable rule held | every case of the bench passes, with the SRAM models' assertions | bench `test=mbist` |
| Coverage, mutants | 90%, 26 of 30, 14 of 20 | 100% / 100%, 28 of 30, 19 of 20 (every mutant of the new units caught) | sign-off on r28 |
| Setup, recovery, func, slow corner | >= 0 | setup +0.063 ns, recovery +0.249 ns | r28, signoff |
| Setup from `scan_en`, shift | >= 0 | +21.08 ns (slow corner) | r28, signoff |
| Hold | >= 0 | +0.079 ns over both modes and all corners | r28, signoff |
| Fanout, slew, load | the kit's limits | electrical 19 of 19 | r28, signoff |
| Both SRAM clock pins on one branch | one net, one arrival | 14 pins, lead 0.730 to 1.187 ns over the register mean | r28, own routed check |
| Register clock band | 0.50 ns of the mean (own) | skew 0.754 ns, 0 pins beyond | r28, own routed check |
| Input antenna diodes | beside each input's first gate | 35 of 35 gates | r28, own routed check |
| Placed cells, utilization | 52% | 58,128 cells, 52.3% routed | r28, own routed check |
| Scan | 8 chains, full scan | 5,350 bits shifted through the final netlist | r28, `make scan-shift` |
| SRAM inputs at reset assertion | change only at `clk` edges | no SRAM input reached from `rst_n` through a clear (383 pins on the previous RTL) | r28, `make sram-reset` |
| Last LLR after an output stall | N + 24 | N + 24 at worst over 72 bursts at BM_W 6, 7 and 8 (N + 32 on the previous RTL) | bench `then=stall_latency` |
| Hand-off views | models within 2 ps / 25 ps of flat timing | every item passes (`rst_n` and `test_mode` included) | r28, `make check-views` |
| Extra DRC decks | 0 markers | not run on r28 or r27e; 0 markers on r26's final GDS (4,007 s) | r26f, `make drc-extra` |
| Power, workload | | 98.25 mW (clock tree 16.37 mW); IR drop 0.168% | r28, signoff |
| Power, memory test run | reported | 63.75 mW (SRAMs 48.57 mW), typical corner; static IR drop 0.097%; not run on r28 | r26f, `make mbist-power` |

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

- Release 2.0 is not declared; its release run (`make signoff` from an
  empty build folder on the release commit, then `signoff run --release`)
  and release record are deferred.
- `make drc-extra` and `make mbist-power` have not run on r28 or r29
  (their figures are r26f's).
- Setup margin is thin: +0.063 ns on r28. The route step's setup repair
  judges a changed net by its placement estimate; `make eco-final` mends
  only endpoints under 0.01 ns and stages driven by a gate of drive 1.
- The route step's ECO can still size a slice register up and move it off
  its site; `make eco-final` puts it back, at drive 1 where the wider cell
  does not fit.
- The delay from the core reset register through the clears to the SRAM
  inputs is not timed by sign-off, which stops at clear arcs;
  `make sram-reset` judges structure only.
- The planned size of about 32,000 cells is not met (58,128 routed in
  r28, at BM_W = 6, the smallest allowed width).
- Mutant draws other than sign-off's default leave two survivors in the
  memory test's neighbourhood (verification plan, section 7).
- The lost reset of a collar's `compare_q` or `fail_q` passes every bench
  run; no RTL port shows it, only a scan unload between a reset and the
  collar's next clock edge (verification plan, section 4.5).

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
| `make sram-reset` | final netlist: no SRAM input reached from `rst_n` through a register cleared at once |
| `make mbist-netlist` | final netlist: memory test runs, clean and with a fault on each macro, fail flags unloaded through the chains |
| `make mbist-power` | sign-off's power and IR drop checks with the activity of a clean memory test run |
| `make bist-timing` | worst memory test paths per class and corner on the routed design |
| `make eco-resume` | the route step's ECO run again from its saved database, after a router crash |
| `make eco-final` | the last scripted ECO on the finished layout (delay cell on `rst_n`, slice registers back on their sites, buffers in front of early clock gates, setup buffers, antenna repair), then report and GDS again; part of `make signoff` |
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
