include = ["signoff/ibadan_cfr.limits.toml", "signoff/ibadan_cfr.design.toml"]

[files]
synth = "build/flow/results/asap7/ibadan_cfr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ibadan_cfr/eco/6_final.odb"
gds = "build/flow/results/asap7/ibadan_cfr/eco/6_final.gds"

[[rebuilt]]
committed = "handoff/ibadan_cfr.lef"
built = "build/handoff/ibadan_cfr.lef"

[[rebuilt]]
committed = "handoff/ibadan_cfr_*.lib"
built = "build/handoff/ibadan_cfr_*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/slice_plan"
built = "build/handoff/slice_plan"

[[rebuilt]]
committed = "handoff/slice_slots.tsv"
built = "build/handoff/slice_slots.tsv"
