# One corner a session: with two loaded, the fast view takes the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_code [dict get {ss SS ff FF} $corner]

foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_${corner_code}_nldm_*.lib* $lib_dir/asap7sc7p5t_SEQ_{L,R,SL}VT_${corner_code}_nldm_*.lib] {
  read_liberty $lib
}
foreach ram {fakeram7_64x28 fakeregfile_128x64 fakeram_256x64} {
  read_liberty $lib_dir/$ram.lib
}
read_db $::env(HANDOFF_ODB)

# constraints as built, without the port drivers
set ::clock_tree_built 1
set ::handoff_view 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# write_timing_model counts the source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ibadan_cfr_$corner $out/ibadan_cfr_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/ibadan_cfr.lef
  write_verilog $out/ibadan_cfr.v
}
