# Ibadan-CFR

Ibadan-CFR is a two-branch noise-shaped crest-factor-reduction clipper for the
digital front end of a massive-MIMO radio, hardened as one flat ASAP7 block,
`ibadan_cfr`, at 921.6 MHz. Each branch takes one complex 16-bit sample per
cycle, applies a 12-bit gain and an alignment delay of up to 255 samples,
subtracts a four-tap loop filter's response to earlier clip errors, clips I and
Q to a programmable threshold and rounds to 16 bits. Sixteen coefficient sets
live in two 64x28 RAMs, the delay lines in two 128x64 register files and
512-sample snapshots in four 256x64 RAMs, all read and written over APB3. From
release 1.1 on, the base layers carry 72 clusters of spare cells and the ID
version field comes from tie cells, so a later fix can be made in metal alone.

**Status: release 1.1 is signed off.** Release 1.1 is commit 8f5d4b9 on main
(run r11, `doc/release_1_1.rst`). It keeps release 1.0's outline
and pins (the LEF is byte-identical) and adds 72 clusters of spare cells, the
ID version field (version 2) and spare BRIDGE bits on tie cells, the
metal-only ECO stage `make eco-metal` with its own sign-off configuration, an
FF view with early arcs, `scan_en` timed in `shift` and the gated-clock idle
test. A clean clone built with `make signoff` gave SIGNOFF PASS, every own
check passed, and `signoff run --release` passed on the same build
(`runs/r11_release_1_1.rst`). Nothing is open: `signoff/pending` is empty.
Release 1.0 is commit 2ee8639 on main (`doc/release_1_0.rst`) and keeps its
notes. The repository keeps no tags, so a release is named by its commit. A
trial metal-only revision of release 1.1 gave SIGNOFF PASS under its own
sign-off configuration (`runs/r11_trial_metal_eco.rst`) on a scratch branch
that was not kept. Release 1.2, a metal-only revision of release 1.1 made on
main (`eco/release_1_2/change.tcl`), supersedes the trial. RTL freeze is at
9f203dc, and the changes after it are listed in the specification's section
RTL freeze.

![placed block of r11: macros blue, slice-placed loop and filter registers red, other flops orange, clock cells green, spare cells magenta, logic grey](runs/layout_place.png)

The picture is the routed block of r11 drawn from its DEF by
`scripts/placed_png.py` (fill and wires left out); `runs/layout_final.png` is
the GDS of r11.

## Targets and results

Figures are from run r11, the clean clone built at 027205b, which is release
1.1. Release 1.0's figures (r09) are in `doc/release_1_0.rst`. Figures that
rest on the RAMs' typical-only timing and power views are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Bit-exact with the model, both branches, set switch mid-stream | pass | pass, 12 bench runs on RTL, synthesised and final netlists | r11 bench, gatesim |
| Throughput | 100% | 100% | r11 |
| Latency without the programmed delay | at most 16 cycles | 12 | r11 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 in control | r11 mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | r11 coverage |
| Placed cells | about 50,000 | 56,536 standard cells with 1,022 spares, 8 macros | r11 |
| Setup, func | met at SS, TT, FF | +18.3 ps SS, +292.0 ps TT, +396.9 ps FF | r11 |
| Hold, func | met at SS, TT, FF | +36.3 ps SS, +24.7 ps TT, +17.7 ps FF | r11 |
| Hold, shift (`scan_en` timed) | met at SS, TT, FF | +36.3 ps SS, +24.7 ps TT, +17.7 ps FF | r11 |
| Insertion delay, every flop and RAM clock pin | at most 350 ps | `dsp_clk` 270.6 to 342.8 ps, `apb_clk` 292.1 to 294.8 ps, at SS, extracted | r11 clock report |
| Skew at the port registers | 30 ps budget | 21.3 ps from the mean at SS in the clock report; sign-off's port skew check passes at every corner (18.2 ps at SS in `func`) | r11 clock report, clocks |
| Clock pin slew at TT | at most 60 ps | 43.1 ps | r11 clocks |
| Port budgets | 430 ps in, 490 ps out, 5.0 ns APB and scan | met in both modes | r11 |
| Die | 1.6:1, wider than tall, at most 18,110 um2 | 169.344 x 105.840 um (17,923 um2), release 1.0's outline and pins | r11 |
| Utilisation | 53% at the start | 53.1% at the floorplan (53.7% with the spares), 59.9% routed (59.2% without the spares) | r11 |
| Signal layers | M7 and below, M8 and M9 power | routed on M2 to M7 | r11 |
| SLVT share | at most 35% of cells | 21.6% of the final netlist | r11 |
| Static IR drop | at most 2.5% per rail | 1.12% worst rail (estimate) | r11 |
| DRC, LVS | clean | 0 markers beyond stock, LVS clean | r11 |
| Scan | 16 chains within 5% | 16 chains of 256 to 257 flops, one lockup latch, spares outside; the shift simulation passes on the final netlist and fails on a copy with one SI tied low | r11 |
| Slice placement | every scripted register within 1 um of its slot | passes on the routed block | r11 |
| Spares (specification, Spare cells) | 1.5% to 3% of the placed cells | 1,022 cells (1.8%), every register within 44.0 um of a spare flop and 42.6 um of a spare gate | r11 spare report |
| Hand-off views against sign-off | not specified | 63 rows within their limits, the FF view against the earliest arrival; LEF pins equal to release 1.0's | r11 view check |
| Power, sustained workload at TT | not specified | 43.7 mW, of which 28.7 mW in the RAMs (estimate) | r11 |

The mutants that survive are the same four as in release 1.0: two clock-gate
enables held high (the delay RAM's lower-half gate and a transport gate),
which only add clock edges, a redundant reset of a pre-loop valid flag and the
bridge's wait for a low request after a dsp reset, which both show only with a
reset shorter than the specified 40 ns. The gated-clock idle test
(`make check-gated-clocks`) catches the first two on the RTL, outside the
bench, and runs in CI with both faulty copies. They still count as survivors
in sign-off, because the bench may not name a signal inside the design.

Known weaknesses: the RAMs' typical-only views make every RAM path, the power
and the static drop estimates. The Liberty views carry the OCV derate only in
the FF view's clock-to-output and hold, and cover the `func` mode alone (see
the integration notes). Icarus does not accept the loop-indexed packed selects
of `cfr_loop_filter` and `cfr_clip_loop`, so the four-state reset simulation
runs on the synthesised netlist. The router counted no violation where
sign-off found a wire 48 nm from the clock trunk, so the hold ECO keeps new
wires clear of the trunk with temporary obstructions. The spare report's
distance limit (50 um) was set after a first limit of 30 um was missed.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`), release notes of releases 1.0 and 1.1 (`release_1_0.rst`, `release_1_1.rst`) |
| `rtl/` | SystemVerilog, one module per file; `macros/` holds the simulation models of the RAMs |
| `model/` | bit-exact Python reference model and its tests |
| `tb/` | self-checking top-level bench, and the gated-clock idle test; `tests/cases/` holds the bench's generated case files (`tests/gen_cases.py`) and the failing cases of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and the project's hooks: outline, pins, macros, grid, scan, slice placement, spare cells, clock tree; the hold ECO, the metal-only ECO stage and the hand-off views |
| `scripts/` | the project's own checks: floorplan and scan targets, drawn widths, scan shift, four-state reset simulation, clock report, SLVT share, spare cells, `scan_en` timing, hand-off views against sign-off |
| `handoff/` | the committed hand-off views (LEF, SS and FF Liberty, SDC per mode, slice plan), written by `make handoff` |
| `signoff/` | sign-off configurations of the block (`ibadan_cfr.toml`) and of a metal-only ECO on it (`ibadan_cfr_metal.toml`), their shared part, the locked limits and the open items |
| `runs/` | the runs table, a record of each run that decided something, and the layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest. Nothing from the kit is copied into the repository.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, `signoff run signoff/ibadan_cfr.toml --only lock,design,bench`, the
mutants and coverage, the flow through global and detailed placement, a check
of the placed database (macros, supplies, legal placement), `signoff run
--early` on it, the floorplan and scan target check with its failing case,
the width check with its failing case,
the four-state reset simulation, the scan shift simulation through all 16
chains of the placed netlist, and the gated-clock idle test with its two
failing cases.

| Command | What it does |
|---|---|
| `make model-test` | the model's own tests, and a check that `tests/cases/` is up to date |
| `make cases` | regenerate the bench cases from the model |
| `make bench` | signoff's design and bench checks |
| `make synth floorplan place cts route final` | the flow into `build/flow` (8 threads) |
| `make eco` | the scripted ECO on the routed database: hold repair in `shift`, then setup by threshold-voltage swaps in `func`, streamed again as the `eco` variant |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make check-widths` | every strap and non-default rule width on M4 to M7 against the deck's W.2 and W.3 rules (with `check-widths-case`, which must fail) |
| `make handoff` | GDS, abstract LEF, SS and FF Liberty (one session a corner), netlist, SPEF, SDC of each mode with resolved reference pins, slice plan and slots in `build/handoff`, from the ECO database (run `make eco` first) |
| `make check-views` | the views against sign-off's port timing (the FF view against the earliest arrival), the LEF's pins against the database's and release 1.0's, then three failing cases: a pin moved to another edge, a pin shifted one track, an FF view written as for release 1.0 |
| `make check-gated-clocks` | the gated-clock idle test on the RTL (with `check-gated-clocks-case`, two faulty copies that must fail) |
| `make spare-report` | the spares on the final database: every one present, unchanged, tied and on the supplies, counts by unit and cell, and the distance from every register to the nearest spare flop and gate (with `spare-report-case`, which must fail) |
| `make scan-en-report` | the worst `scan_en` setup and hold path in `shift` at `SCAN_EN_CORNER` (with `scan-en-report-case`, which must fail) |
| `make eco-metal METAL_CHANGE=FILE` | a metal-only change on the routed block: the change's cells mapped onto free spares, the changed nets routed again, the `metal` variant's GDS and views; `make metal-synth` synthesises the changed RTL for equivalence |
| `make signoff` | rebuilds to GDS with the ECO, writes the hand-off views, runs `signoff run` and then the project's own checks: scan shift with its failing case, four-state reset, final layout (slice placement, utilisation, chains), clock report (insertion and port skew), SLVT share, the view check, the spare report and the `scan_en` report at SS and FF |

A whole `make signoff` from a clean checkout takes about 1 h 50 min on 8
threads with nothing else running (release 1.0's clone: about 65 min to the
ECO database, then 35 min of views, sign-off and own checks), most of it in
detailed routing and the sign-off run. The r11 clone shared the machine with
another build and took 1 h 52 min to the ECO database and 50 min for the
rest. `signoff run --release` on the result takes about 20 min more.

`build/` is where every run writes; make it a link to a cache folder if the
checkout is small.
