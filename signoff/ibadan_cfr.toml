include = ["signoff/ibadan_cfr.limits.toml", "signoff/ibadan_cfr.design.toml"]

# Main's RTL is that of releases 1.4 and 2.1. CI checks it here with lock, design, bench, mutants, coverage and the early check of its placed database. The released layouts are signed off elsewhere: release 1.1's base by its own commit's configuration in build/base (make signoff-base), and release 1.4 by ibadan_cfr_metal.toml. A full run of this file needs 'make eco' on main, which no release uses.
[files]
synth = "build/flow/results/asap7/ibadan_cfr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ibadan_cfr/eco/6_final.odb"
gds = "build/flow/results/asap7/ibadan_cfr/eco/6_final.gds"
