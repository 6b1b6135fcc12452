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

**Status: release 1.2 is signed off; release 1.1's configuration on the
rebuilt base has one open item.** Release 1.2 is commit 95e5e61 on main (run
r12, `doc/release_1_2.rst`). It is a metal-only revision of release 1.1: ID
reads version 3 and BRIDGE[1] is ERROR, a sticky flag that a refused APB
transfer sets and a write of 1 clears. It takes 13 of the 1,022 spare cells,
puts its new flop on scan chain 0 behind a spare scan multiplexer, and changes
nine masks (M1 to M5 and V1 to V4). Main's RTL, model and bench are those of
release 1.2. `make signoff` builds release 1.1's base from the release
commit's files in the clone's history (`make base`), holds its GDS to release
1.1's per-layer digest (all 43 layers equal on r12), applies
`eco/release_1_2/change.tcl` and runs both configurations. `ibadan_cfr-metal`
(release 1.2) gave SIGNOFF PASS with `signoff run --release`, and every own
check passed on it. Release 1.1's own `ibadan_cfr`, run in `build/base` at its
record with its own bench, passed every check and own check except `rebuilt`
on its two SDC files in three of the four r12 runs. Release 1.1's SDC writer
lists six RAM derate lines in an order that changes from run to run, the files
are equal but for that order (`make base-sdc-content`), and the item stands in
`signoff/pending` as `base:rebuilt`, because release 1.1's commit cannot take
the fix that release 1.2's writer has. The r12 clone ran the base and the
revision as separate make steps while two Makefile faults were fixed, so no
single `make signoff` from a fresh clone has run with the final Makefiles
(`runs/r12_release_1_2.rst`).

Releases are named by their commits on main, since the repository keeps no
tags: release 1.1 is 8f5d4b9 (`doc/release_1_1.rst`) and release 1.0 is
2ee8639 (`doc/release_1_0.rst`). A trial metal-only revision of release 1.1
gave SIGNOFF PASS (`runs/r11_trial_metal_eco.rst`) on a scratch branch that
was not kept, and release 1.2 supersedes it. RTL freeze is at 9f203dc, and
the changes after it are listed in the specification's section RTL freeze.

![placed block of r12: macros blue, slice-placed loop and filter registers red, other flops orange, clock cells green, spare cells magenta, logic grey](runs/layout_place.png)

The picture is the routed block of r12's revision drawn from its DEF by
`scripts/placed_png.py` (fill and wires left out). Its placement is release
1.1's, so it is byte-identical to r11's. `runs/layout_final.png` is the GDS of
r12's revision.

## Targets and results

Figures are from run r12: the revision (release 1.2) unless the row says
otherwise. The base of r12 is byte-identical to release 1.1's (r11).
Release 1.0's figures (r09) are in `doc/release_1_0.rst`. Figures that rest
on the RAMs' typical-only timing and power views are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Bit-exact with the model, both branches, set switch mid-stream | pass | pass, 12 bench runs on RTL, synthesised and final netlists; release 1.1's bench on its base | r12 bench, gatesim |
| Throughput | 100% | 100% | r12 |
| Latency without the programmed delay | at most 16 cycles | 12 | r12 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 in control | r12 mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | r12 coverage |
| Placed cells | about 50,000 | 56,536 standard cells with 1,022 spares (13 used), 8 macros | r12 |
| Setup, func | met at SS, TT, FF | +18.3 ps SS, +292.0 ps TT, +396.9 ps FF | r12 |
| Hold, func | met at SS, TT, FF | +36.3 ps SS, +24.7 ps TT, +17.7 ps FF | r12 |
| Hold, shift (`scan_en` timed) | met at SS, TT, FF | +36.3 ps SS, +24.7 ps TT, +17.2 ps FF | r12 |
| Insertion delay, every flop and RAM clock pin | at most 350 ps | `dsp_clk` 270.7 to 342.8 ps, `apb_clk` 291.4 to 297.4 ps (the new flop 297.1 ps), at SS, extracted | r12 clock report |
| Skew at the port registers | 30 ps budget | 21.3 ps from the mean at SS in the clock report; sign-off's port skew check passes at every corner | r12 clock report, clocks |
| Clock pin slew at TT | at most 60 ps | 43.1 ps | r12 clocks |
| Port budgets | 430 ps in, 490 ps out, 5.0 ns APB and scan | met in both modes | r12 |
| Die | 1.6:1, wider than tall, at most 18,110 um2 | 169.344 x 105.840 um (17,923 um2), release 1.0's outline and pins | r12 |
| Utilisation | 53% at the start | 53.1% at the floorplan (53.7% with the spares), 59.9% routed | r11, r12 |
| Signal layers | M7 and below, M8 and M9 power | routed on M2 to M7 | r12 |
| SLVT share | at most 35% of cells | 21.6% of the final netlist | r12 |
| Static IR drop | at most 2.5% per rail | 1.12% worst rail (estimate) | r12 |
| DRC, LVS | clean | 0 markers beyond stock, LVS clean | r12 |
| Scan | 16 chains within 5% | 16 chains of 256 to 258 flops, one lockup latch, the new flop in chain 0; the shift simulation passes on the final netlist and fails with one SI tied low and with the new flop bypassed | r12 |
| Slice placement | every scripted register within 1 um of its slot | passes on the routed block | r12 |
| Base against release 1.1 | every layer equal | 0 of 43 layers differ from the release's digest; fails with one cell moved | r12 digest |
| Spares (specification, Spare cells) | 1.5% to 3% of the placed cells | 1,022 cells (1.8%), 13 used and 1,009 free and tied, every register within 44.0 um of a free spare flop and 42.6 um of a free spare gate | r12 spare report |
| Hand-off views against sign-off | not specified | every row within its limits, the FF view against the earliest arrival; LEF equal to release 1.1's | r12 view check |
| Power, sustained workload at TT | not specified | 43.7 mW, of which 28.7 mW in the RAMs (estimate) | r12 |

The mutants that survive are the same four as in release 1.0: two clock-gate
enables held high (the delay RAM's lower-half gate and a transport gate),
which only add clock edges, a redundant reset of a pre-loop valid flag and the
bridge's wait for a low request after a dsp reset, which both show only with a
reset shorter than the specified 40 ns. The gated-clock idle test
(`make check-gated-clocks`) catches the first two on the RTL, outside the
bench, and runs in CI with both faulty copies. They still count as survivors
in sign-off, because the bench may not name a signal inside the design. No
mutant of sign-off's draw lands in release 1.2's new logic. Of eight one-bit
mutants of it written by hand, six are caught, and two cannot be caught by
any bench that follows APB (a clear that ignores PENABLE, and a clear that
wins over the set, which never meet).

Known weaknesses: the RAMs' typical-only views make every RAM path, the power
and the static drop estimates. The Liberty views carry the OCV derate only in
the FF view's clock-to-output and hold, and cover the `func` mode alone (see
the integration notes). Icarus does not accept the loop-indexed packed selects
of `cfr_loop_filter` and `cfr_clip_loop`, so the four-state reset simulation
runs on netlists. The router counted no violation where sign-off found a wire
48 nm from the clock trunk, so the hold ECO keeps new wires clear of the trunk
with temporary obstructions. The spare report's distance limit (50 um) was
set after a first limit of 30 um was missed. The base is taken from the
clone's history, so a clone must hold commit 8f5d4b9 (a shallow clone is
deepened from its origin first). `write_sdc` lists the RAMs' derates in the
order of their addresses, so `scripts/handoff_sdc.tcl` puts them back in the
order in which the libraries were read.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`), release notes of releases 1.0, 1.1 and 1.2 |
| `rtl/` | SystemVerilog of release 1.2, one module per file; `macros/` holds the simulation models of the RAMs |
| `model/` | bit-exact Python reference model and its tests |
| `tb/` | self-checking top-level bench, and the gated-clock idle test; `tests/cases/` holds the bench's generated case files (`tests/gen_cases.py`) and the failing cases of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and the project's hooks: outline, pins, macros, grid, scan, slice placement, spare cells, clock tree; the hold ECO, the base of release 1.1 (`base.mk`), the metal-only ECO stage (`metal.mk`, `eco_metal.tcl`) and the hand-off views |
| `eco/` | metal-only changes: `release_1_2/change.tcl` |
| `scripts/` | the project's own checks: floorplan and scan targets, drawn widths, scan shift, four-state reset simulation, clock report, SLVT share, spare cells, `scan_en` timing, hand-off views against sign-off, layer digest, references in the records |
| `handoff/` | the committed hand-off views of release 1.1 (LEF, SS and FF Liberty, SDC per mode, slice plan and slots), release 1.2's Liberty and SDC in `release_1_2/`, and release 1.1's layer digest in `release_1_1/` |
| `signoff/` | sign-off configurations of main's RTL (`ibadan_cfr.toml`, used by CI) and of the metal revision (`ibadan_cfr_metal.toml`), their shared part, the locked limits and the open items; release 1.1's configuration is the one in its own commit |
| `runs/` | the runs table, a record of each run that decided something, and the layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, git and Python 3
with pytest. Nothing from the kit is copied into the repository.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, `signoff run signoff/ibadan_cfr.toml --only lock,design,bench` on
main's RTL, release 1.1's bench on its own RTL taken from the clone's history
(`make bench-base`), the mutants and coverage, the flow through global and
detailed placement of main's RTL, a check of the placed database (macros,
supplies, legal placement), `signoff run --early` on it, the floorplan and
scan target check with its failing case, the width check with its failing
case, the four-state reset simulation, the scan shift simulation through all
16 chains of the placed netlist, the gated-clock idle test with its two
failing cases, and the reference check of the records with its failing case.

| Command | What it does |
|---|---|
| `make model-test` | the model's own tests, and a check that `tests/cases/` is up to date |
| `make cases` | regenerate the bench cases from the model |
| `make bench` | signoff's design and bench checks on main's RTL |
| `make bench-base` | the same on release 1.1's RTL and bench in `build/base` |
| `make synth floorplan place cts route final` | main's RTL through the flow into `build/flow` (8 threads) |
| `make eco` | the scripted ECO on main's routed database: hold repair in `shift`, then setup by threshold-voltage swaps in `func` |
| `make base` | release 1.1's files taken from commit 8f5d4b9 into `build/base` (held to that commit), and its own flow run there to its ECO database |
| `make base-digest` | the base's GDS against release 1.1's per-layer digest (with `base-digest-case`, one cell moved, which must fail) |
| `make eco-metal` | `eco/release_1_2/change.tcl` (or `METAL_CHANGE=FILE`) on the base once its digest passes: the change's cells mapped onto free spares, the changed nets routed again, the `metal` variant's GDS; `make metal-synth` synthesises main's RTL for equivalence |
| `make metal-masks` | the layers of the revision's GDS that differ from the base's, with shapes removed and added |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make check-widths` | every strap and non-default rule width on M4 to M7 against the deck's W.2 and W.3 rules (with `check-widths-case`, which must fail) |
| `make handoff` | GDS, abstract LEF, SS and FF Liberty (one session a corner), netlist, SPEF, SDC of each mode with resolved reference pins, slice plan and slots, from an ECO database |
| `make check-views` | the views against sign-off's port timing (the FF view against the earliest arrival), the LEF's pins against the database's and release 1.0's, then three failing cases: a pin moved to another edge, a pin shifted one track, an FF view written as for release 1.0 |
| `make check-gated-clocks` | the gated-clock idle test on the RTL (with `check-gated-clocks-case`, two faulty copies that must fail) |
| `make spare-report` | the spares on the final database: used and free counts, every free one present and tied, and the distance from every register to the nearest free spare flop and gate (with `spare-report-case` and `spare-report-untied-case`, which must fail) |
| `make scan-en-report` | the worst `scan_en` setup and hold path in `shift` at `SCAN_EN_CORNER` (with `scan-en-report-case`, which must fail) |
| `make check-refs` | every commit, tag and branch named in the README, `runs/` and `doc/` against the clone (with `check-refs-case`, which must fail) |
| `make base-sdc-content` | the base's SDC files against release 1.1's, line by line but for the order of the library-cell derates (with `base-sdc-content-case`, which must fail) |
| `make signoff` | `signoff-base`: release 1.1's own `make signoff` in `build/base` (its flow, views, sign-off at its record and its own checks), where a `rebuilt` failure on the SDC files alone counts as open while `base:rebuilt` stands in `signoff/pending` and `base-sdc-content` passes; `signoff-metal`: the revision, its views, `signoff run signoff/ibadan_cfr_metal.toml`, the mask list, the new flop's slack, and the own checks on the revision (scan shift with its two failing cases, four-state reset, final layout, clock report, SLVT share, view check, spare report with its untied case, `scan_en` at SS and FF). `make -j2 signoff` runs the two side by side |

A whole `make signoff` from a clean checkout takes about 2 h 30 min on 8
threads: about 1 h 50 min for the base to its ECO database, then the base's
sign-off and own checks (about 50 min) beside the revision (15 min), its
views and sign-off (25 min) and its own checks (25 min). `signoff run
--release` on the revision takes about 20 min more.

`build/` is where every run writes; make it a link to a cache folder if the
checkout is small. The base needs the clone's history, since it is taken from
commit 8f5d4b9.
