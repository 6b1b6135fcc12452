include = ["signoff/ibadan_cfr_983.limits.toml", "signoff/ibadan_cfr_983.design.toml"]
name = "ibadan_cfr_983"

# The 983.04 MHz grade: release 1.2's RTL in a full-mask layout of its own, with release 1.1's outline and pins. make signoff-983 builds it in build/grade_983.
[files]
synth = "build/grade_983/flow/results/asap7/ibadan_cfr/base/1_2_yosys.v"
odb = "build/grade_983/flow/results/asap7/ibadan_cfr/eco/6_final.odb"
gds = "build/grade_983/flow/results/asap7/ibadan_cfr/eco/6_final.gds"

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
committed = "handoff/release_2_0/ibadan_cfr_*.lib"
built = "build/grade_983/handoff/ibadan_cfr_*.lib"

[[rebuilt]]
committed = "handoff/release_2_0/*.sdc"
built = "build/grade_983/handoff/*.sdc"
