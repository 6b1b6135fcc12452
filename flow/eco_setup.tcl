# Run through the flow's 'run' target after the hold ECO, on its database and the routed parasitics, in func.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
report_worst_slack -max
report_worst_slack -min

# setup by threshold voltage
# Only the threshold voltage of cells on failing paths changes. The flavours share one footprint and pin shapes, so no cell moves and no wire is touched. r10 came out of routing 3.6 ps short at SS on one tap-3 product path.
set block [ord::get_db_block]
set count [llength [$block getInsts]]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The global router must follow the swaps, or the resizer's callbacks stop the session.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
global_route -end_incremental
# The incremental router drops the wires of every net on a swapped cell, so those nets are routed again. In the rebuilt r10 the five nets of the swapped flop were left without wires when this step was missing.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_setup_route_drc.rpt -verbose 1

set swapped 0
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  if {$before ne [[$inst getMaster] getName]} {
    puts "eco: [$inst getName] $before to [[$inst getMaster] getName]"
    incr swapped
  }
}
puts "eco: $swapped cells swapped to a faster threshold voltage"
if {[llength [$block getInsts]] != $count} {
  utl::error FLW 950 "the setup repair added or removed cells"
}
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_1_fill.odb
