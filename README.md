# Ibadan-CFR

Ibadan-CFR is a two-branch noise-shaped crest-factor-reduction clipper for the
digital front end of a massive-MIMO radio, hardened as one flat ASAP7 block,
`ibadan_cfr`, at 921.6 MHz. Each branch takes one complex 16-bit sample per
cycle, applies a 12-bit gain and an alignment delay of up to 255 samples,
subtracts a four-tap loop filter's response to earlier clip errors, clips I and
Q to a programmable threshold and rounds to 16 bits. Sixteen coefficient sets
live in two 64x28 RAMs, the delay lines in two 128x64 register files and
512-sample snapshots in four 256x64 RAMs, all read and written over APB3.

**Status: not signed off.** RTL freeze is at commit 9f203dc. Run r08
(commit 517d717) rebuilt the block from synthesis to GDS, with the hold ECO,
and `make signoff` gave SIGNOFF FAIL: 25 checks passed, and three items are
not met. Hold in the `shift` mode misses by 11.4 ps on four `scan_in` paths,
the deck finds two M5.W.3 markers on the clock trunk, and the static drop is
3.03% against 2.5%. Each stands in `signoff/pending` with its figure. The
trunk's width has since been changed and not yet rerun. The project's own
checks all pass.

![placed block: macros blue, slice-placed loop and filter registers red, other flops orange, logic grey](runs/layout_place.png)

The picture is the routed block of run r08 drawn from its DEF by
`scripts/placed_png.py` (fill and wires left out); `runs/layout_final.png` is
the GDS of r08.

## Targets and results

Figures are from run r08 (commit 517d717) unless the last column names
another. Figures that rest on the RAMs' typical-only timing and power views are
estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Bit-exact with the model, both branches, set switch mid-stream | pass | pass, 12 bench runs on RTL, synthesised and final netlists | r08 bench, gatesim |
| Throughput | 100% | 100% | r08 |
| Latency without the programmed delay | at most 16 cycles | 12 | r08 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | r08 mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | r08 coverage |
| Placed cells | about 50,000 | 54,986 standard cells, 8 macros (47,268 before the tree and hold repair) | r08 |
| Setup, func | met at SS, TT, FF | +22.8 ps SS, +301.2 ps TT, +414.2 ps FF; TNS 0 | r08 |
| Hold, func | met at SS, TT, FF | +43.3 ps SS, +29.9 ps TT, +15.0 ps FF | r08 |
| Hold, shift | met at SS, TT, FF | -11.4 ps SS, -6.4 ps TT, -6.7 ps FF, on four `scan_in` paths into the first SI of a chain (open) | r08 |
| Insertion delay, every flop and RAM clock pin | at most 350 ps | `dsp_clk` 273.6 to 322.8 ps (worst at a coefficient RAM), `apb_clk` 291.7 to 294.7 ps, at SS, extracted | r08 clock report |
| Skew at the port registers | 30 ps budget | 24.8 ps from the mean at SS in the clock report; signoff: 23.1 ps | r08 clock report |
| Clock pin slew at TT | at most 60 ps | met | r08 clocks |
| Port budgets | 430 ps in, 490 ps out, 5.0 ns APB and scan | met in both modes | r08 |
| Die | 1.6:1, wider than tall | 170.208 x 106.380 um (18,107 um2), 1.600 | r08 |
| Utilisation | 53% at the start | 53% at the floorplan, 58.4% routed | r08 |
| Signal layers | M7 and below, M8 and M9 power | routed on M2 to M7 | r08 |
| SLVT share | at most 35% of cells | 21.4% of the final netlist | r08 |
| Static IR drop | at most 2.5% per rail | 3.03% VDD, 3.02% VSS, at the coefficient RAMs' pins; every standard cell within 1.37% (open, estimate) | r08 |
| DRC, LVS | clean | LVS clean; DRC 2 markers of M5.W.3 on the clock trunk (open; fix in `flow/clock_trunk.tcl`, not yet run) | r08 |
| Scan | 16 chains within 5% | 16 chains of 252 to 253 flops, one lockup latch; the shift simulation passes on the final netlist and fails on a copy with one SI tied low | r08 |
| Slice placement | every scripted register within 1 um of its slot | passes on the routed block | r08 |
| Routing | no overflow, no violation | overflow 0, 0 router violations | r08 |
| Power, sustained workload at TT | not specified | 64.1 mW, of which 49.0 mW in the RAMs (estimate) | r08 |

The mutants that survive are a redundant reset of the pre-loop valid flag
(the stage before it is reset too, so no reset of legal length shows it),
the bridge's wait for a low request after a dsp reset (at the minimum reset
length the request is always low before the release) and a clock-gate
enable held high (it costs power only). No test of legal stimulus can tell
them apart from the design.

Known weaknesses: at an alignment delay of 255 the delay RAM reads the half
word that is not being written in the same cycle, which relies on the
project's model of the register file returning the unwritten half unchanged;
the kit's typical-only view does not state this. Icarus does not accept the
loop-indexed packed selects of `cfr_loop_filter` and `cfr_clip_loop`, so the
four-state reset simulation runs on the synthesised netlist, not on the RTL.
The hold ECO's session places the `shift` port budgets at another mean clock
arrival than sign-off does, so it sees the four `scan_in` paths as met; three
attempts are recorded in `runs/r08_ram_straps_and_hold_eco.rst`. A fresh
routing session on a routed database
can also stop on a pin with no access point (DRT-1231), so the ECO then
routes the whole block again from its guides; on the r07 database that ended
with no violation.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file; `macros/` holds the simulation models of the RAMs |
| `model/` | bit-exact Python reference model and its tests |
| `tb/` | self-checking top-level bench; `tests/cases/` its generated case files (`tests/gen_cases.py`) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and the project's hooks: outline, pins, macros, grid, scan, slice placement, clock tree; the hold ECO and the hand-off views |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset simulation |
| `signoff/` | sign-off configuration, locked limits and open items |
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
the four-state reset simulation and the scan shift simulation through all 16
chains of the placed netlist.

| Command | What it does |
|---|---|
| `make model-test` | the model's own tests, and a check that `tests/cases/` is up to date |
| `make cases` | regenerate the bench cases from the model |
| `make bench` | signoff's design and bench checks |
| `make synth floorplan place cts route final` | the flow into `build/flow` (8 threads) |
| `make eco` | the scripted hold ECO on the routed database, streamed again as the `eco` variant |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make signoff` | rebuilds to GDS with the ECO, runs `signoff run` and then the project's own checks: scan shift with its failing case, four-state reset, final layout (slice placement, utilisation, chains), clock report (insertion and port skew) and SLVT share |
| `make handoff` | GDS, abstract LEF, SS and FF Liberty (one session a corner), netlist, SPEF, SDC and slice plan in `build/handoff` |

A whole `make signoff` from a clean checkout takes about 1 h 50 min on 8
threads, most of it in detailed routing and the sign-off run.

`build/` is where every run writes; make it a link to a cache folder if the
checkout is small.
