include = ["signoff/ibadan_cfr.limits.toml", "signoff/ibadan_cfr.design.toml"]
name = "ibadan_cfr-metal"

# Release 1.4: release 1.2's change and then the launch fix, made in metal on the release 1.1 base that make base builds from the release commit. Equivalence compares the revision with the resynthesised RTL of main.
[files]
synth = "build/metal_synth/results/asap7/ibadan_cfr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ibadan_cfr/metal_1_4/6_final.odb"
gds = "build/flow/results/asap7/ibadan_cfr/metal_1_4/6_final.gds"

[frozen]
start = "build/base/build/flow/results/asap7/ibadan_cfr/eco/6_final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "both changes are made in spare cells that stand in the base; their connections change, and a spare flop joins the clock tree, while no cell is added, moved or removed"

# The outline and pins of release 1.1 stay, so the LEF, slice plan and slots are held to the committed release 1.1 views.
[[rebuilt]]
committed = "handoff/ibadan_cfr.lef"
built = "build/handoff_metal/ibadan_cfr.lef"

# Release 1.4 renews the Liberty views of both modes. The SDC files are release 1.2's.
[[rebuilt]]
committed = "handoff/release_1_4/ibadan_cfr_*.lib"
built = "build/handoff_metal/ibadan_cfr_*.lib"

[[rebuilt]]
committed = "handoff/release_1_2/*.sdc"
built = "build/handoff_metal/*.sdc"

[[rebuilt]]
committed = "handoff/slice_plan"
built = "build/handoff_metal/slice_plan"

[[rebuilt]]
committed = "handoff/slice_slots.tsv"
built = "build/handoff_metal/slice_slots.tsv"
