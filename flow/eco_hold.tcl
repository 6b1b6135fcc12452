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

# Only the paths that shift alone times are mended: scan inputs into SI pins, scan_en into SE pins and clock-gate test enables, and the reset pins into their synchronisers. Other D pins keep no hold check in this session, because the flow repairs them in func, and a buffer there could cost func setup, which this session cannot see. At a 30 ps margin without this, delay cells landed on a loop path and func setup missed by 24 ps.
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
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# far clock sinks
# The tree builder clustered a few control registers with leaves 80 um away (set_now and bound_set of each branch in r09), and their clock slew at TT reached 70 ps against 60. Registers more than 50 um from their leaf driver get a BUFx4f of their own at their centroid.
set far_limit [expr {50 * $dbu}]
set far_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far $iterm
    }
  }
  if {$far eq {}} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] "clock_far_$far_index"]
  set below [odb::dbNet_create $block "clock_far_${far_index}_net"]
  $below setSigType CLOCK
  foreach iterm $far {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $below
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $below
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts "eco: [llength $far] sinks of [$net getName] moved under clock_far_$far_index"
  incr far_index
}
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

# trunk keep-out
# In the first r10 database this router put a leaf stub 48 nm beside the 72 nm M5 trunk, where sign-off's spacing check wants more, and counted no violation. While the ECO routes, a 48 nm obstruction runs along each side of every trunk wire on M5 to M7, one minimum space away, so new wires keep at least 96 nm from the trunk. The obstructions go before the database is written.
set keepouts {}
foreach name {clock_trunk clock_h} {
  set itr [odb::dbWirePathItr]
  $itr begin [[$block findNet $name] getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [$path_shape cget -layer]
      if {[$shape isVia] || [$layer getName] ni {M5 M6 M7}} continue
      set space [$layer getSpacing]
      set strip [$layer getWidth]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      if {$x1 - $x0 < $y1 - $y0} {
        set sides [list [list [expr {$x0 - $space - $strip}] $y0 [expr {$x0 - $space}] $y1] [list [expr {$x1 + $space}] $y0 [expr {$x1 + $space + $strip}] $y1]]
      } else {
        set sides [list [list $x0 [expr {$y0 - $space - $strip}] $x1 [expr {$y0 - $space}]] [list $x0 [expr {$y1 + $space}] $x1 [expr {$y1 + $space + $strip}]]]
      }
      foreach side $sides {
        lappend keepouts [odb::dbObstruction_create $block $layer {*}$side]
      }
    }
  }
}
puts "eco: [llength $keepouts] keep-out strips beside the trunk"
global_route -end_incremental
# A fresh session can find no access point for a pin among the wires already there (DRT-1231, seen on a scan flop's SE pin far from any new cell). The guides of every net are in place, so the block is then routed again from them with no wire kept.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  puts "eco: detailed routing stopped ($message), so every signal wire is routed again"
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  set keepouts {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}$route_args
}

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# fill and supplies
# global_connect leaves dont-touch cells alone, such as the scan_in hold delays, so their supply pins are tied here with the mark lifted for a moment.
filler_placement $::env(FILL_CELLS)
global_connect
set tied 0
foreach inst [$block getInsts] {
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect [$block findNet $supply]
      $iterm setSpecial
      $inst setDoNotTouch $held
      incr tied
    }
  }
}
puts "eco: $tied supply pins tied"
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
