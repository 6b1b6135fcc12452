include = ["signoff/ibadan_cfr.limits.toml", "signoff/ibadan_cfr.design.toml"]
name = "ibadan_cfr-metal"

# A metal-only change on the routed base. The resynthesised RTL of the change is the netlist that equivalence compares with.
[files]
synth = "build/metal_synth/results/asap7/ibadan_cfr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ibadan_cfr/metal/6_final.odb"
gds = "build/flow/results/asap7/ibadan_cfr/metal/6_final.gds"

[frozen]
start = "build/flow/results/asap7/ibadan_cfr/eco/6_final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the change is made in spare cells that stand in the base; their connections change, and a spare flop joins the clock tree, while no cell is added, moved or removed"
