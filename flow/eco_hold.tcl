# Run through the flow's 'run' target, so the platform's settings and both corners' libraries are at hand.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

# routed parasitics, then the constraints of the mode to mend
# The parasitics go first, because the SDC fixes its port budgets at the mean clock arrival that it finds when it is read.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# Only the paths that shift alone times are mended: scan inputs into SI pins and the reset pins into their synchronisers. Other D pins keep no hold check in this session, because the flow repairs them in func, and a buffer there could cost func setup, which this session cannot see. At a 30 ps margin without this, delay cells landed on a loop path and func setup missed by 24 ps.
set other_inputs {}
foreach pin [get_pins -hierarchical */D] {
  if {![string match {*.stage1*} [get_full_name $pin]]} {
    lappend other_inputs $pin
  }
}
set_false_path -hold -to $other_inputs
report_worst_slack -min
report_worst_slack -max

# hold repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# No dont-use list is set here, so the repair may take the HB4xp67 hold cells that the flow bars with every other xp cell. At FF one gives about 34 ps against 13 ps for a BUFx2, for 1.4 times the area.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only the new buffers move, a site clear of their neighbours.
set held {}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -instances [get_cells $added] -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Only the nets of the new buffers lose their wires. Other wires stay as they are, because a fresh session that routes a net again must find its pins' access points among them, and with the neighbours' nets rerouted too an SE pin found none (DRT-1231).
set touched [dict create]
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $added] new cells, [dict size $touched] nets to route again"
global_route -end_incremental
# A fresh session can find no access point for a pin among the wires already there (DRT-1231, seen on a scan flop's SE pin far from any new cell). The guides of every net are in place, so the block is then routed again from them with no wire kept.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  puts "eco: detailed routing stopped ($message), so every signal wire is routed again"
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}$route_args
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
