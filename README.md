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

**Status: release 1.3 is signed off.** Release 1.3 is commit 95622ce on
main (run r13, `doc/release_1_3.rst`). It is release 1.2's layout with new
Liberty views: every arc of the SS and FF views now carries sign-off's
derates and equals sign-off's figure at the budget driver and load, and SS
and FF views of the `shift` mode time the scan ports. No mask, netlist, LEF or
SDC changes. Release 1.2 (commit 95e5e61, `doc/release_1_2.rst`) is a
metal-only revision of release 1.1: ID reads version 3 and BRIDGE[1] is
ERROR, a sticky flag that a refused APB transfer sets and a write of 1
clears. It takes 13 of the 1,022 spare cells, puts its new flop on scan chain
0 behind a spare scan multiplexer, and changes nine masks (M1 to M5 and V1 to
V4). Main's RTL, model and bench are those of release 1.2. `make signoff`
builds release 1.1's base from the release commit's files in the clone's
history (`make base`), holds its GDS to release 1.1's per-layer digest,
applies `eco/release_1_2/change.tcl`, holds the revision to release 1.2's
layer digest and netlist, writes the views and runs both configurations.
Run r13 was one clean clone of main: a plain `make signoff` at release 1.2's
commit (4 h 8 min) passed both configurations, and brought forward to
release 1.3, `make -j2 signoff` gave SIGNOFF PASS on release 1.1's
`ibadan_cfr` on the rebuilt base and on `ibadan_cfr-metal` with the release
1.3 views, `signoff run --release` passed on the revision, and every own
check passed (`runs/r13_release_1_3.rst`). The base's SDC views are now
written by the writer that keeps the derates in reading order, so its
`rebuilt` check no longer passes by chance, and `signoff/pending` is empty.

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

Figures are from run r13: the revision (release 1.2's layout) unless the row
says otherwise, and every sign-off figure equals run r12's. The base of r13
is byte-identical to release 1.1's (r11).
Release 1.0's figures (r09) are in `doc/release_1_0.rst`. Figures that rest
on the RAMs' typical-only timing and power views are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Bit-exact with the model, both branches, set switch mid-stream | pass | pass, 12 bench runs on RTL, synthesised and final netlists; release 1.1's bench on its base | r13 bench, gatesim |
| Throughput | 100% | 100% | r13 |
| Latency without the programmed delay | at most 16 cycles | 12 | r13 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 in control | r13 mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | r13 coverage |
| Placed cells | about 50,000 | 56,536 standard cells with 1,022 spares (13 used), 8 macros | r13 |
| Setup, func | met at SS, TT, FF | +18.3 ps SS, +292.0 ps TT, +396.9 ps FF | r13 |
| Hold, func | met at SS, TT, FF | +36.3 ps SS, +24.7 ps TT, +17.7 ps FF | r13 |
| Hold, shift (`scan_en` timed) | met at SS, TT, FF | +36.3 ps SS, +24.7 ps TT, +17.2 ps FF | r13 |
| Insertion delay, every flop and RAM clock pin | at most 350 ps | `dsp_clk` 270.7 to 342.8 ps, `apb_clk` 291.4 to 297.4 ps (the new flop 297.1 ps), at SS, extracted | r13 clock report |
| Skew at the port registers | 30 ps budget | 21.3 ps from the mean at SS in the clock report; sign-off's port skew check passes at every corner | r13 clock report, clocks |
| Clock pin slew at TT | at most 60 ps | 43.1 ps | r13 clocks |
| Port budgets | 430 ps in, 490 ps out, 5.0 ns APB and scan | met in both modes | r13 |
| Die | 1.6:1, wider than tall, at most 18,110 um2 | 169.344 x 105.840 um (17,923 um2), release 1.0's outline and pins | r13 |
| Utilisation | 53% at the start | 53.1% at the floorplan (53.7% with the spares), 59.9% routed | r11, r13 |
| Signal layers | M7 and below, M8 and M9 power | routed on M2 to M7 | r13 |
| SLVT share | at most 35% of cells | 21.6% of the final netlist | r13 |
| Static IR drop | at most 2.5% per rail | 1.12% worst rail (estimate) | r13 |
| DRC, LVS | clean | 0 markers beyond stock, LVS clean | r13 |
| Scan | 16 chains within 5% | 16 chains of 256 to 258 flops, one lockup latch, the new flop in chain 0; the shift simulation passes on the final netlist and fails with one SI tied low and with the new flop bypassed | r13 |
| Slice placement | every scripted register within 1 um of its slot | passes on the routed block | r13 |
| Base against release 1.1 | every layer equal | 0 of 43 layers differ from the release's digest; fails with one cell moved | r13 digest |
| Spares (specification, Spare cells) | 1.5% to 3% of the placed cells | 1,022 cells (1.8%), 13 used and 1,009 free and tied, every register within 44.0 um of a free spare flop and 42.6 um of a free spare gate | r13 spare report |
| Hand-off views against sign-off | not specified | release 1.3: every arc of the four views (`func` and `shift`, SS and FF) within 0.5 ps of sign-off's figure and never kinder, at the budget load and every table point; LEF equal to release 1.1's | r13 view check |
| Revision against release 1.2 | every layer and the netlist equal | 0 of 43 layers differ from release 1.2's digest (r12's GDS), netlist SHA-256 equal; fails with one register moved and one netlist line changed | r13 |
| Power, sustained workload at TT | not specified | 43.7 mW, of which 28.7 mW in the RAMs (estimate) | r13 |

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
and the static drop estimates. The Liberty views' constraints are scalar and
rest on the SDC's budget driver (see the integration notes, Timing views). Icarus does not accept the loop-indexed packed selects
of `cfr_loop_filter` and `cfr_clip_loop`, so the four-state reset simulation
runs on netlists. The router counted no violation where sign-off found a wire
48 nm from the clock trunk, so the hold ECO keeps new wires clear of the trunk
with temporary obstructions. The spare report's distance limit (50 um) was
set after a first limit of 30 um was missed. The base is taken from the
clone's history, so a clone must hold commit 8f5d4b9 (a shallow clone is
deepened from its origin first). `write_sdc` lists the RAMs' derates in the
order of their addresses, so `scripts/handoff_sdc.tcl` puts them back in the
order in which the libraries were read, and it also writes the base's SDC
views, since release 1.1's own writer does not.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`), release notes of releases 1.0 to 1.3 |
| `rtl/` | SystemVerilog of release 1.2, one module per file; `macros/` holds the simulation models of the RAMs |
| `model/` | bit-exact Python reference model and its tests |
| `tb/` | self-checking top-level bench, and the gated-clock idle test; `tests/cases/` holds the bench's generated case files (`tests/gen_cases.py`) and the failing cases of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and the project's hooks: outline, pins, macros, grid, scan, slice placement, spare cells, clock tree; the hold ECO, the base of release 1.1 (`base.mk`), the metal-only ECO stage (`metal.mk`, `eco_metal.tcl`) and the hand-off views |
| `eco/` | metal-only changes: `release_1_2/change.tcl` |
| `scripts/` | the project's own checks: floorplan and scan targets, drawn widths, scan shift, four-state reset simulation, clock report, SLVT share, spare cells, `scan_en` timing, hand-off views against sign-off, sign-off's port timing and the views' tables set from it, layer digest, references in the records |
| `handoff/` | the committed hand-off views of release 1.1 (LEF, SS and FF Liberty, SDC per mode, slice plan and slots), release 1.2's Liberty, SDC and layer digest in `release_1_2/`, release 1.3's four Liberty views in `release_1_3/`, and release 1.1's layer digest in `release_1_1/` |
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
| `make handoff` | GDS, abstract LEF, SS and FF Liberty of `func` and `shift` (one session a mode and corner, each table set from sign-off's paths), netlist, SPEF, SDC of each mode with resolved reference pins, slice plan and slots, from an ECO database (`make -j4 handoff` runs the sessions side by side) |
| `make check-views` | every arc of the four Liberty views against sign-off's port timing in its mode and corner (0.5 ps, never kinder), the LEF's pins against the database's and release 1.0's, the delivered SDC, then five failing cases: a pin moved to another edge, a pin shifted one track, the fast timing model as the tool writes it, release 1.2's SS view, and a shift view without one scan arc |
| `make check-gated-clocks` | the gated-clock idle test on the RTL (with `check-gated-clocks-case`, two faulty copies that must fail) |
| `make spare-report` | the spares on the final database: used and free counts, every free one present and tied, and the distance from every register to the nearest free spare flop and gate (with `spare-report-case` and `spare-report-untied-case`, which must fail) |
| `make scan-en-report` | the worst `scan_en` setup and hold path in `shift` at `SCAN_EN_CORNER` (with `scan-en-report-case`, which must fail) |
| `make check-refs` | every commit, tag and branch named in the README, `runs/` and `doc/` against the clone (with `check-refs-case`, which must fail) |
| `make base-sdc-repeat` | the SDC writer three times on the base's database, each file byte-identical to release 1.1's (with `base-sdc-repeat-case`, two derate lines swapped, which must fail) |
| `make metal-release` | the revision's GDS against release 1.2's per-layer digest and its netlist against release 1.2's SHA-256 (with `metal-release-case`, a moved register and a changed netlist, which must fail) |
| `make signoff` | `signoff-base`: the base's SDC views by this tree's writer, then release 1.1's own `make signoff` in `build/base` without its SDC step (its flow, other views, sign-off at its record and its own checks), and `base-sdc-repeat` with its case; `signoff-metal`: the revision, its views, `signoff run signoff/ibadan_cfr_metal.toml`, the mask list, the new flop's slack, and the own checks on the revision (release 1.2's layers and netlist with their case, scan shift with its two failing cases, four-state reset, final layout, clock report, SLVT share, view check, spare report with its untied case, `scan_en` at SS and FF). `make -j2 signoff` runs the two side by side |

A plain `make signoff` from a clean checkout took 4 h 8 min on 8 threads in
r13: about 2 h for the base to its ECO database, 50 min for the base's
sign-off and own checks, then 1 h 20 min for the revision, its views, its
sign-off and its own checks. Other jobs ran beside it for two hours, so this
is an upper bound. Once the base is built, `make -j2 signoff` runs the base's
sign-off beside the revision: 1 h 3 min in r13, on a built base. `signoff run --release` on
the revision takes about 25 min more.

`build/` is where every run writes; make it a link to a cache folder if the
checkout is small. The base needs the clone's history, since it is taken from
commit 8f5d4b9.
