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

**Status: release 2.0, the 983.04 MHz grade, is signed off, and release 1.3
remains the signed-off 921.6 MHz release.** Release 2.0 is commit 350489e
on main (`doc/release_2_0.rst`). It is release 1.2's function, RTL and
12-cycle latency in a layout of its own, constrained with `dsp_clk` at
1,017.2 ps, with release 1.1's outline, pins, LEF and slice plan. Release
1.2's layout missed that clock by 49.5 ps at SS, all of it in the loop and
tap columns (run r14). The grade's flow reads its own SDC from synthesis on,
and every clock gate of a branch's clip loop and loop filter hangs on the
loop stage's tap. The grade met setup at SS with 11.2 ps to spare (runs r15
and r16). Its views in `handoff/release_2_0/` also give each input pin the
capacitance range that makes a chip's timing of them equal the block's
sign-off within 1 ps (run r17). Run r18 was one clean clone of main, in
which `make -j3 signoff` built release 1.1's base and the grade side by
side. It started at 49b5e22 and was brought forward to 350489e, which fixed
two of the project's own checks, before any view or sign-off step ran. It
gave SIGNOFF PASS on `ibadan_cfr` (release 1.1), `ibadan_cfr-metal`
(release 1.3) and `ibadan_cfr_983`, every own check of the three passed,
and the grade's netlist, views and GDS layers equalled run r16's
(`runs/r18_release_2_0.rst`). `signoff run --release` passed on the grade.

Release 1.3 is commit 95622ce on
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

![routed placement of the 983.04 MHz grade, run r16: macros blue, slice-placed loop and filter registers red, other flops orange, clock cells green, spare cells magenta, logic grey](runs/layout_place_983.png)

![placed block of r12: macros blue, slice-placed loop and filter registers red, other flops orange, clock cells green, spare cells magenta, logic grey](runs/layout_place.png)

The first picture is the grade's routed block (run r16), the second the
routed block of r12's revision, both drawn from their DEF by
`scripts/placed_png.py` (fill and wires left out). The revision's placement
is release 1.1's, so its picture is byte-identical to r11's.
`runs/layout_final.png` is the GDS of r12's revision.

## Targets and results

The 921.6 MHz figures are from run r13: the revision (release 1.2's layout)
unless the row says otherwise, and every sign-off figure equals run r12's.
The base of r13 is byte-identical to release 1.1's (r11). The 983.04 MHz
grade's figures are from run r16, and the same targets apply with
`dsp_clk` at 1,017.2 ps. Release 1.0's figures (r09) are in
`doc/release_1_0.rst`. Figures that rest on the RAMs' typical-only timing
and power views are estimates.

| Target | Specification | 921.6 MHz, release 1.3 (r13) | 983.04 MHz grade (r16) |
|---|---|---|---|
| Bit-exact with the model, both branches, set switch mid-stream | pass | pass, 12 bench runs on RTL, synthesised and final netlists; release 1.1's bench on its base | pass, the same 12 runs at 1.0172 ns |
| Throughput | 100% | 100% | 100% |
| Latency without the programmed delay | at most 16 cycles | 12 | 12 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 in control | 29 of 30, 17 of 20 in control |
| Coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | 100% of lines, 99.1% of branches |
| Placed cells | about 50,000 | 56,536 standard cells with 1,022 spares (13 used), 8 macros | 56,672 with 1,020 spares, 8 macros |
| Setup, func | met at SS, TT, FF | +18.3 ps SS, +292.0 ps TT, +396.9 ps FF | +11.2 ps SS, +254.6 ps TT, +327.4 ps FF |
| Hold, func | met at SS, TT, FF | +36.3 ps SS, +24.7 ps TT, +17.7 ps FF | +45.8 ps SS, +29.3 ps TT, +17.5 ps FF |
| Hold, shift (`scan_en` timed) | met at SS, TT, FF | +36.3 ps SS, +24.7 ps TT, +17.2 ps FF | +31.3 ps SS, +27.2 ps TT, +7.1 ps FF |
| Insertion delay, every flop and RAM clock pin | at most 350 ps | `dsp_clk` 270.7 to 342.8 ps, `apb_clk` 291.4 to 297.4 ps (the new flop 297.1 ps), at SS, extracted | `dsp_clk` 271.5 to 322.6 ps, `apb_clk` 289.9 to 291.9 ps |
| Skew at the port registers | 30 ps budget | 21.3 ps from the mean at SS in the clock report; sign-off's port skew check passes at every corner | 23.6 ps; sign-off's check passes |
| Clock pin slew at TT | at most 60 ps | 43.1 ps | 42.8 ps |
| Port budgets | 430 ps in, 490 ps out, 5.0 ns APB and scan | met in both modes | met in both modes |
| Die | 1.6:1, wider than tall, at most 18,110 um2 | 169.344 x 105.840 um (17,923 um2), release 1.0's outline and pins | the same outline, pins and LEF |
| Utilisation | 53% at the start | 53.1% at the floorplan (53.7% with the spares), 59.9% routed | 53.2% at the floorplan, 60.0% routed |
| Signal layers | M7 and below, M8 and M9 power | routed on M2 to M7 | routed on M2 to M7 |
| SLVT share | at most 35% of cells | 21.6% of the final netlist | 19.6% |
| Static IR drop | at most 2.5% per rail | 1.12% worst rail (estimate) | 1.18% (estimate) |
| DRC, LVS | clean | 0 markers beyond stock, LVS clean | 0 markers beyond stock, LVS clean |
| Scan | 16 chains within 5% | 16 chains of 256 to 258 flops, one lockup latch, the new flop in chain 0; the shift simulation passes on the final netlist and fails with one SI tied low and with the new flop bypassed | 16 chains of 257, one lockup latch; passes, and fails with one SI tied low |
| Slice placement | every scripted register within 1 um of its slot | passes on the routed block | passes |
| Base against release 1.1 | every layer equal | 0 of 43 layers differ from the release's digest; fails with one cell moved | not applicable |
| Spares (specification, Spare cells) | 1.5% to 3% of the placed cells | 1,022 cells (1.8%), 13 used and 1,009 free and tied, every register within 44.0 um of a free spare flop and 42.6 um of a free spare gate | 1,020 (1.8%), all free and tied, within 44.8 um and 42.6 um |
| Hand-off views against sign-off | not specified | release 1.3: every arc of the four views within 0.5 ps of sign-off's figure and never kinder; in a wrapper, input setups up to 2.1 ps and `dsp_rst_n` up to 4.7 ps kinder than sign-off (r17) | every arc within 0.5 ps and never kinder; in a wrapper every port slack within 1 ps of sign-off's; LEF equal to release 1.1's |
| Revision against release 1.2 | every layer and the netlist equal | 0 of 43 layers differ from release 1.2's digest (r12's GDS), netlist SHA-256 equal; fails with one register moved and one netlist line changed | the grade's GDS against its own committed digest; fails with one cell moved |
| Power, sustained workload at TT | not specified | 43.7 mW, of which 28.7 mW in the RAMs (estimate); 43.6 mW with the cases counted at 1.0172 ns, whose workload has 122 more idle cycles (r18) | 44.9 mW at 983.04 MHz, of which 28.9 mW in the RAMs (estimate) |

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

Known weaknesses of the 983.04 MHz grade: its `shift` hold at FF has 7.1 ps
of margin, the smallest of its checks. Its ID reads version 3, as release
1.2's does. Release 1.3's views, unlike the grade's, fail the wrapper check
by up to 2.1 ps at SS and 4.7 ps on `dsp_rst_n` (run r17), and stay as
released. The bench's cases now count the interface's times at 1.0172 ns,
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
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`), release notes of releases 1.0 to 2.0 |
| `rtl/` | SystemVerilog of release 1.2, one module per file; `macros/` holds the simulation models of the RAMs |
| `model/` | bit-exact Python reference model and its tests |
| `tb/` | self-checking top-level bench, and the gated-clock idle test; `tests/cases/` holds the bench's generated case files (`tests/gen_cases.py`) and the failing cases of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc`; `grade_983/` holds the 983.04 MHz grade's `func.sdc` (its `shift.sdc` is a link to the shared one) |
| `flow/` | ORFS configuration and the project's hooks: outline, pins, macros, grid, scan, slice placement, spare cells, clock tree; the hold ECO, the base of release 1.1 (`base.mk`), the metal-only ECO stage (`metal.mk`, `eco_metal.tcl`), the hand-off views, and the 983.04 MHz grade (`grade.mk`, settings in `grade_983/`), the wrapper check of the views (`wrapper.mk`) and the old reset case (`cases.mk`) |
| `eco/` | metal-only changes: `release_1_2/change.tcl` |
| `scripts/` | the project's own checks: floorplan and scan targets, drawn widths, scan shift, four-state reset simulation, clock report, SLVT share, spare cells, `scan_en` timing, hand-off views against sign-off, sign-off's port timing and the views' tables set from it, layer digest, references in the records, setup by path class, the wrapper timing of the views and the views' pin capacitance ranges |
| `handoff/` | the committed hand-off views of release 1.1 (LEF, SS and FF Liberty, SDC per mode, slice plan and slots), release 1.2's Liberty, SDC and layer digest in `release_1_2/`, release 1.3's four Liberty views in `release_1_3/`, release 1.1's layer digest in `release_1_1/`, and the 983.04 MHz grade's Liberty views, SDC and layer digest in `release_2_0/` |
| `signoff/` | sign-off configurations of main's RTL (`ibadan_cfr.toml`, used by CI), of the metal revision (`ibadan_cfr_metal.toml`) and of the 983.04 MHz grade (`ibadan_cfr_983.toml`), their design parts, the locked limits of both grades and the open items; release 1.1's configuration is the one in its own commit |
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
| `make grade-TARGET` | any target above for the 983.04 MHz grade, with its settings (`flow/grade_983/config.mk`), constraints (`constraints/grade_983/`) and build folder (`build/grade_983`): for example `grade-place`, `grade-eco`, `grade-early`, `grade-handoff`, `grade-check-views` |
| `make signoff-983` | the grade alone: its flow to the ECO database, its views, `signoff run signoff/ibadan_cfr_983.toml` and its own checks (`signoff-983-own`: layer digest with its case, scan shift with its case, four-state reset, final layout, clock report, SLVT share, view check, wrapper check with its case, spare report with its untied case, `scan_en` at SS and FF) |
| `make check-wrapper` | each Liberty view linked into a wrapper and timed as a chip would, every port's setup and hold slack within 1 ps of sign-off's (with `check-wrapper-case`, one hold constraint 5 ps kinder, which must fail); `wrapper-release-1-3` runs it on release 1.3's views, which fail it (r17) |
| `make digest-983` | the grade's GDS against `handoff/release_2_0/layer_digest.tsv` (with `digest-983-case`, one cell moved, which must fail); `digest-983-write` writes the digest |
| `make bench-old-reset-case` | the bench at 1.0172 ns on the reset case written at 1.085 ns, which must fail |
| `make path-classes` | setup at SS by path class on a flow database (`CLASS_STAGE`, default `3_place`) |
| `make signoff` | `signoff-base`: the base's SDC views by this tree's writer, then release 1.1's own `make signoff` in `build/base` without its SDC step (its flow, other views, sign-off at its record and its own checks), and `base-sdc-repeat` with its case; `signoff-metal`: the revision, its views, `signoff run signoff/ibadan_cfr_metal.toml`, the mask list, the new flop's slack, and the own checks on the revision (release 1.2's layers and netlist with their case, scan shift with its two failing cases, four-state reset, final layout, clock report, SLVT share, view check, spare report with its untied case, `scan_en` at SS and FF); `signoff-983`: the grade. `make -j3 signoff` builds the base and the grade side by side and then runs the three sign-offs side by side |

In run r18, `make -j3 signoff` from a clean clone took 3 h 10 min on 8
threads a step, with a CI run beside it for 46 minutes: 1 h 45 min for the
base and 1 h 54 min for the grade, built side by side, then the three
sign-offs and their own checks side by side (for the grade, 13 min of
views, 15 min of sign-off and 25 min of own checks). A plain `make signoff`
runs the same steps one after the other. It was not run in r18, and from
the steps of r13 and r18 it takes about 7 hours: 4 h 8 min for the base and
the revision (r13) and 2 h 47 min for the grade. `make signoff-983` builds
and signs off the grade alone in about 2 h 50 min, and `signoff run
signoff/ibadan_cfr_983.toml --release` takes about 25 min more.

`build/` is where every run writes; make it a link to a cache folder if the
checkout is small. The base needs the clone's history, since it is taken from
commit 8f5d4b9.
