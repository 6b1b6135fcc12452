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
A faster grade of the same function, constrained with `dsp_clk` at
983.04 MHz (a period of 1,017.2 ps), is a full-mask layout of its own with the
same outline, pins and LEF, so a chip takes either grade without touching its
floorplan.

**Status: release 1.4 (921.6 MHz) and release 2.1 (983.04 MHz) are signed
off.** Both are metal-only revisions that mend the bridge after an APB reset,
release 1.4 on release 1.2's masks and release 2.1 on release 2.0's. The
bridge took a request's address, data and direction from the APB pins when it
launched the request, and for two or three edges after `apb_rst_n` falls the
slave still acts while the master has dropped PSEL, so an APB reset in that
window wrote the idle bus into a coefficient word or a staged register. Main's
RTL now launches only while `apb_psel` is high, and the locked bench's
`reset_min` test, which drives a write on the idle bus during the APB reset,
passes at both periods. Each layout takes the fix on a spare NAND2 and INV:
release 1.4 (`doc/release_1_4.rst`) renews M1 to M5 and V1 to V4 of
release 1.2, and release 2.1 (`doc/release_2_1.rst`) renews M1 to M4 and V1
to V3 of release 2.0. Both are commit 6484915 on main. Every front-end
layer, the outline, pins, LEF and SDC files stay. ID reads version 3 in
both, as the bench requires.

Run r20 (`runs/r20_launch_fix.rst`) rebuilt release 1.1's base, release 1.2
and release 2.0 from their commits on an empty build folder, each equal to
its release's layer digest on all 43 layers (release 1.2's netlist too),
applied the two changes, and gave SIGNOFF PASS on `ibadan_cfr` (release
1.1's base, by its own commit's configuration), `ibadan_cfr-metal` (release
1.4) and `ibadan_cfr_983` (release 2.1), with every own check of the three
passing. Both revisions equal on every layer the digests that run r19 wrote,
and their Liberty views equal the committed ones. Setup and hold are within
0.1 ps of the releases they replace. `ibadan_cfr` runs release 1.1's own
bench, which does not drive the idle bus during an APB reset, so it passes
on a base that carries the launch bug; that base is only the ground that
the revisions are built on.

Earlier releases, named by their commits on main since the repository keeps no
tags: release 2.0 (350489e, `doc/release_2_0.rst`) is the 983.04 MHz grade
in a full-mask layout of its own, release 1.3 (95622ce) is release 1.2's
layout with Liberty views that carry sign-off's derates, release 1.2
(95e5e61) is the metal revision that added ERROR to BRIDGE, release 1.1
(8f5d4b9) added the spare cells and release 1.0 is 2ee8639. Each has its
notes in `doc/`, and all of them carry the launch bug. RTL freeze is
at 9f203dc, and the changes after it are listed in the specification's
section RTL freeze.

![routed placement of the 983.04 MHz grade, release 2.1: macros blue, slice-placed loop and filter registers red, other flops orange, clock cells green, spare cells magenta, logic grey](runs/layout_place_983.png)

![placed block of the 921.6 MHz revision, release 1.4: macros blue, slice-placed loop and filter registers red, other flops orange, clock cells green, spare cells magenta, logic grey](runs/layout_place.png)

The first picture is the 983.04 MHz block, the second the 921.6 MHz block,
both drawn from their DEF by `scripts/placed_png.py` (fill and wires left
out). A metal revision moves no cell, so the pictures of releases 2.1 and 1.4
in run r20 are byte-identical to those of release 2.0 (r16) and release 1.2
(r12). `runs/layout_final.png` is the GDS of r12's revision.

## Targets and results

The figures are from run r20 (`runs/r20_launch_fix.rst`): release 1.4 on
release 1.2's layout and release 2.1 on release 2.0's, each made in metal on
its release rebuilt from its commit. The same targets apply to the grade with
`dsp_clk` at 1,017.2 ps. Release 1.0's figures (r09) are in
`doc/release_1_0.rst`, and those of the releases that 1.4 and 2.1 replace in
their notes. Figures that rest on the RAMs' typical-only timing and power
views are estimates.

| Target | Specification | 921.6 MHz, release 1.4 (r20) | 983.04 MHz, release 2.1 (r20) |
|---|---|---|---|
| Bit-exact with the model, both branches, set switch mid-stream | pass | pass: the locked bench's 12 tests on RTL, and on the synthesised and final netlists from four initial states each (sign-off's `gatesim`); `reset_min` fails on the RTL before the fix; release 1.1's bench on its base | pass, the same runs at 1.0172 ns |
| Throughput | 100% | 100% | 100% |
| Latency without the programmed delay | at most 16 cycles | 12 | 12 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 in control | 29 of 30, 17 of 20 in control |
| Coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | 100% of lines, 99.1% of branches |
| Placed cells | about 50,000 | 56,536 standard cells with 1,022 spares (15 used), 8 macros | 56,672 with 1,020 spares (2 used), 8 macros |
| Setup, func | met at SS, TT, FF | +18.3 ps SS, +292.0 ps TT, +396.9 ps FF | +11.2 ps SS, +254.6 ps TT, +327.4 ps FF |
| Hold, func | met at SS, TT, FF | +36.3 ps SS, +24.7 ps TT, +17.7 ps FF | +45.8 ps SS, +29.3 ps TT, +17.5 ps FF |
| Hold, shift (`scan_en` timed) | met at SS, TT, FF | +36.3 ps SS, +24.7 ps TT, +17.2 ps FF | +31.2 ps SS, +27.1 ps TT, +7.2 ps FF |
| Insertion delay, every flop and RAM clock pin | at most 350 ps | `dsp_clk` 270.7 to 342.8 ps, `apb_clk` 291.4 to 297.4 ps, at SS, extracted | `dsp_clk` 271.5 to 322.6 ps, `apb_clk` 289.9 to 292.0 ps |
| Skew at the port registers | 30 ps budget | 21.3 ps from the mean at SS in the clock report; sign-off's port skew check passes at every corner | 23.6 ps; sign-off's check passes |
| Clock pin slew at TT | at most 60 ps | 43.1 ps | 42.8 ps |
| Port budgets | 430 ps in, 490 ps out, 5.0 ns APB and scan | met in both modes | met in both modes |
| Die | 1.6:1, wider than tall, at most 18,110 um2 | 169.344 x 105.840 um (17,923 um2), release 1.0's outline and pins | the same outline, pins and LEF |
| Utilisation | 53% at the start | 53.1% at the floorplan, 59.9% routed | 53.2% at the floorplan, 60.0% routed |
| Signal layers | M7 and below, M8 and M9 power | routed on M2 to M7 | routed on M2 to M7 |
| SLVT share | at most 35% of cells | 21.6% of the final netlist | 19.6% |
| Static IR drop | at most 2.5% per rail | 1.12% worst rail (estimate) | 1.18% (estimate) |
| DRC, LVS | clean | 0 markers beyond stock on the 38 of 187 windows that sign-off's deck runs; 0 opens and 0 shorts in sign-off's trace of metal and vias to the cells' pins | the same |
| Scan | 16 chains within 5% | 16 chains of 256 to 258 flops, one lockup latch, release 1.2's flop in chain 0; the shift simulation passes on the final netlist and fails with one SI tied low and with that flop bypassed | 16 chains of 257, one lockup latch; passes, and fails with one SI tied low |
| Slice placement | every scripted register within 1 um of its slot | passes on the routed block | passes |
| Layers against the release made on | front-end layers equal | release 1.1's base and release 1.2 rebuilt: 0 of 43 layers differ from their digests, release 1.2's netlist SHA-256 equal; release 1.4 changes M1 to M5 and V1 to V4 of release 1.2; release 1.2's check fails with one cell moved and with one netlist line changed | release 2.0 rebuilt: 0 of 43 layers differ from its digest, and the check fails with one cell moved; release 2.1 changes M1 to M4 and V1 to V3 |
| Layers against the revision's own digest | every layer equal | 0 of 43 differ from `handoff/release_1_4/layer_digest.tsv` (run r19's GDS); fails with one cell moved | 0 of 43 from `handoff/release_2_1/layer_digest.tsv`; fails with one cell moved |
| Spares (specification, Spare cells) | 1.5% to 3% of the placed cells | 1,022 cells (1.8%), 15 used and 1,007 free and tied, every register within 44.0 um of a free spare flop and 42.6 um of a free spare gate | 1,020 (1.8%), 2 used and 1,018 free and tied, within 44.8 um and 42.6 um |
| Hand-off views against sign-off | not specified | every arc of the four views within 0.5 ps of sign-off's figure and never kinder; in a wrapper every port slack within 0.002 ps of sign-off's; LEF equal to release 1.1's | the same |
| Power, sustained workload at TT | not specified | 43.6 mW, of which 28.6 mW in the RAMs (estimate) | 44.9 mW at 983.04 MHz, of which 28.9 mW in the RAMs (estimate) |

The mutants that survive are the same four as in release 1.0: two clock-gate
enables held high (the delay RAM's lower-half gate and a transport gate),
which only add clock edges, a redundant reset of a pre-loop valid flag and the
bridge's wait for a low request after a dsp reset, which both show only with a
reset shorter than the specified 40 ns. The gated-clock idle test
(`make check-gated-clocks`) catches the first two on the RTL, outside the
bench, and runs in CI with both faulty copies. They still count as survivors
in sign-off, because the bench may not name a signal inside the design. No
mutant of sign-off's draw lands in release 1.2's new logic or in the launch
term of releases 1.4 and 2.1; the bench fails on the RTL without that term
(run r20). Of eight one-bit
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
views, since release 1.1's own writer does not. ID reads version 3 in
releases 1.2 to 1.4 and 2.0 to 2.1, because the locked bench holds it at
that value, so software cannot tell these releases apart by their
registers. The launch fix is checked at the block's pins by `reset_min`
alone, whose master drives one write on the idle bus during the APB reset.

Known weaknesses of the 983.04 MHz grade: its `shift` hold at FF has 7.2 ps
of margin, the smallest of its checks. Release 1.3's views fail the wrapper
check by up to 2.1 ps at SS and 4.7 ps on `dsp_rst_n` (run r17), and stay as
released; release 1.4's views and the grade's pass it. The bench's cases now count the interface's times at 1.0172 ns,
so every case is 122 to 322 cycles longer at both grades, and the
snapshot and random cases move one switch each to keep their bus deadlines
(`tests/gen_cases.py`). The flow's own timing estimate and a sign-off-like
estimate disagreed by up to 20 ps after the tree and at global route
(run r15), so the grade's attempts were judged by `make path-classes`. The
flow's Makefile cannot build from scratch under a parallel make's job
server, so the grade is built by a make of its own, as the base is.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`), release notes of releases 1.0 to 2.1 |
| `rtl/` | SystemVerilog of releases 1.4 and 2.1, one module per file; `macros/` holds the simulation models of the RAMs |
| `model/` | bit-exact Python reference model and its tests |
| `tb/` | self-checking top-level bench, and the gated-clock idle test; `tests/cases/` holds the bench's generated case files (`tests/gen_cases.py`) and the failing cases of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc`; `grade_983/` holds the 983.04 MHz grade's `func.sdc` (its `shift.sdc` is a link to the shared one) |
| `flow/` | ORFS configuration and the project's hooks: outline, pins, macros, grid, scan, slice placement, spare cells, clock tree; the hold ECO, the base of release 1.1 (`base.mk`), the metal-only ECO stage (`metal.mk`, `eco_metal.tcl`), the hand-off views, and the 983.04 MHz grade (`grade.mk`, settings in `grade_983/`), the wrapper check of the views (`wrapper.mk`) and the old reset case (`cases.mk`) |
| `eco/` | metal-only changes: `release_1_2/change.tcl` (release 1.2 on release 1.1's base), `release_1_4/change.tcl` (release 1.4 on release 1.2) and `release_2_1/change.tcl` (release 2.1 on release 2.0) |
| `scripts/` | the project's own checks: floorplan and scan targets, drawn widths, scan shift, four-state reset simulation, clock report, SLVT share, spare cells, `scan_en` timing, hand-off views against sign-off, sign-off's port timing and the views' tables set from it, layer digest, references in the records, setup by path class, the wrapper timing of the views and the views' pin capacitance ranges |
| `handoff/` | the committed hand-off views of release 1.1 (LEF, SS and FF Liberty, SDC per mode, slice plan and slots), release 1.2's Liberty, SDC and layer digest in `release_1_2/`, release 1.3's four Liberty views in `release_1_3/`, release 1.4's four Liberty views and layer digest in `release_1_4/`, release 1.1's layer digest in `release_1_1/`, the 983.04 MHz grade's Liberty views, SDC and layer digest of release 2.0 in `release_2_0/`, and release 2.1's Liberty views and layer digest in `release_2_1/` |
| `signoff/` | sign-off configurations of main's RTL (`ibadan_cfr.toml`, used by CI), of release 1.4 (`ibadan_cfr_metal.toml`) and of the 983.04 MHz grade's release 2.1 (`ibadan_cfr_983.toml`), their design parts, the locked limits of both grades and the open items; release 1.1's configuration is the one in its own commit |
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
failing cases, the reference check of the records with its failing case, and
for the 983.04 MHz grade (`ci-grade`) lock, design and bench at 1.0172 ns, the
old reset case that must fail, its placement with the database check and its
early check.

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
| `make eco-metal` | release 1.2 made on the base once the base's digest passes (`eco/release_1_2/change.tcl`, variant `metal`, alone with `eco-metal-1-2`) and held to release 1.2's digest and netlist (`metal-release`), then `REVISION_CHANGE` (`eco/release_1_4/change.tcl`) on it into variant `REVISION_VARIANT` (`metal_1_4`): each change's cells mapped onto free spares, the changed nets routed again, the variant's GDS; `make metal-synth` synthesises main's RTL for equivalence |
| `make metal-masks` | the layers of the revision's GDS that differ from those of the release it is made on, with shapes removed and added |
| `make revision-digest` | the revision's GDS against its committed layer digest, `handoff/release_1_4/layer_digest.tsv` (with `revision-digest-case`, one cell moved, which must fail); `revision-digest-write` writes the digest |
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
| `make grade-TARGET` | any target above for the 983.04 MHz grade, with its settings (`flow/grade_983/config.mk`), constraints (`constraints/grade_983/`) and build folder (`build/grade_983`): for example `grade-place`, `grade-eco`, `grade-early`, `grade-handoff`, `grade-check-views` |
| `make signoff-983` | the grade alone: release 2.0 rebuilt (`grade-base`) and held to its layer digest, release 2.1's change on it (`grade-eco-metal`, `eco/release_2_1/change.tcl`, variant `metal_2_1`), its views, `signoff run signoff/ibadan_cfr_983.toml`, the mask list against release 2.0 and its own checks (`signoff-983-own`: release 2.0's layer digest with its case, release 2.1's with its case, scan shift with its case, four-state reset, final layout, clock report, SLVT share, view check, wrapper check with its case, spare report with its untied case, `scan_en` at SS and FF) |
| `make check-wrapper` | each Liberty view linked into a wrapper and timed as a chip would, every port's setup and hold slack within 1 ps of sign-off's (with `check-wrapper-case`, one hold constraint 5 ps kinder, which must fail); the check of release 1.3's views, which fail it (r17), is `make wrapper-release-1-3` at commit 59e3f32 |
| `make grade-base` | release 2.0 built in `build/grade_base` from commit 350489e's files (held to that commit) by that commit's own make, to its ECO database |
| `make digest-983` | release 2.0's rebuilt GDS against `handoff/release_2_0/layer_digest.tsv` (with `digest-983-case`, one cell moved, which must fail); `digest-983-write` writes the digest |
| `make bench-old-reset-case` | the bench at 1.0172 ns on the reset case written at 1.085 ns, which must fail |
| `make path-classes` | setup at SS by path class on a flow database (`CLASS_STAGE`, default `3_place`) |
| `make signoff` | `signoff-base`: the base's SDC views by this tree's writer, then release 1.1's own `make signoff` in `build/base` without its SDC step (its flow, other views, sign-off at its record and its own checks), and `base-sdc-repeat` with its case; `signoff-metal`: release 1.4, its views, `signoff run signoff/ibadan_cfr_metal.toml`, the mask list against release 1.2, the slack of release 1.2's new flop, and the own checks on the revision (release 1.2's layers and netlist with their case, release 1.4's layers with their case, scan shift with its two failing cases, four-state reset, final layout, clock report, SLVT share, view check, wrapper check with its case, spare report with its untied case, `scan_en` at SS and FF); `signoff-983`: the grade. `make -j3 signoff` builds the base and the grade side by side and then runs the three sign-offs side by side |

In run r20, `make -j3 signoff` took 1 h 48 min on 8 threads a step from
an empty build folder: 49 min for the base and 54 min for release 2.0,
built side by side, 14 min for release 1.2 and 9 min for release 1.4 on it,
11 min for release 2.1, then the three sign-offs and their own checks side
by side (for the grade, 5 min of views, 8 min of sign-off and 16 min of own
checks). `make signoff-983` builds and signs off the grade alone, and
`signoff run signoff/ibadan_cfr_983.toml --release` runs its sign-off
again with the release bars (16 min in r20, with the other
configuration's release run and a CI run beside it). The machine of r20 ran the
flow's steps about twice as fast as that of run r18, where the same command
took 3 h 10 min.

`build/` is where every run writes; make it a link to a cache folder if the
checkout is small. The base needs the clone's history, since it is taken from
commit 8f5d4b9.
