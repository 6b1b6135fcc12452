include = ["signoff/ibadan_cfr_983.limits.toml", "signoff/ibadan_cfr_983.design.toml"]
name = "ibadan_cfr_983"

# Release 2.1 of the 983.04 MHz grade: the launch fix made in metal on release 2.0's layout, which make grade-base builds from the release commit. Equivalence compares the revision with main's RTL synthesised with the grade's settings.
[files]
synth = "build/grade_983/metal_synth/results/asap7/ibadan_cfr/base/1_2_yosys.v"
odb = "build/grade_983/flow/results/asap7/ibadan_cfr/metal_2_1/6_final.odb"
gds = "build/grade_983/flow/results/asap7/ibadan_cfr/metal_2_1/6_final.gds"

[frozen]
start = "build/grade_base/build/grade_983/flow/results/asap7/ibadan_cfr/eco/6_final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "the change is made in spare gates that stand in release 2.0; their connections change, while no cell is added, moved or removed and no flop joins the clock tree"

# The outline, pins and slice plan are release 1.1's, so the LEF, slice plan and slots are held to release 1.1's committed views.
[[rebuilt]]
committed = "handoff/ibadan_cfr.lef"
built = "build/grade_983/handoff/ibadan_cfr.lef"

[[rebuilt]]
committed = "handoff/slice_plan"
built = "build/grade_983/handoff/slice_plan"

[[rebuilt]]
committed = "handoff/slice_slots.tsv"
built = "build/grade_983/handoff/slice_slots.tsv"

[[rebuilt]]
committed = "handoff/release_2_1/ibadan_cfr_*.lib"
built = "build/grade_983/handoff/ibadan_cfr_*.lib"

[[rebuilt]]
committed = "handoff/release_2_0/*.sdc"
built = "build/grade_983/handoff/*.sdc"
