set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_buffer BUFx12f_ASAP7_75t_L

# clock wires
# The platform estimates clock wires at 51 ohm/um. The long wires of the tree run on M5 and above, at about 19.
set_wire_rc -clock -layer M5

source $::env(FLOW_SCRIPTS)/groups.tcl

# Moves a point that falls on a macro, with a margin, to the macro's side nearest the core centre.
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      set middle [expr {([$core xMin] + [$core xMax]) / 2}]
      set x [expr {abs([$box xMin] - $middle) < abs([$box xMax] - $middle) ? [$box xMin] - $margin : [$box xMax] + $margin}]
    }
  }
  return [list $x $y]
}

proc trunk_cell {name location} {
  set master [[ord::get_db] findMaster $::trunk_buffer]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [clear_of_macros {*}$location] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {inst net_name} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc entry {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc move_load {iterm net} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $net
}

# RAM clock pins
# The tree builder would give the RAMs a macro tree of their own, clocked well before the registers. A RAM behind its own clock gate keeps it, and the gate's net gets no tree; any other RAM clock pin comes off now and joins the register tree once it is built.
set ::ram_clock_pins {}
set ::ram_gate_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set gate [driver_of $net]
    if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
      if {[$net getName] ni $::ram_gate_nets} {
        lappend ::ram_gate_nets [$net getName]
        # The RTL's ICGx1 took 150 to 230 ps at SS to drive one or two RAM clock pins of 25 fF each. The gate becomes an ICGx4, which has the same pins, and stands beside the pin before the gates are grouped under the taps.
        set gate_inst [$gate getInst]
        $gate_inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
        set pin_box [$iterm getBBox]
        $gate_inst setLocation [$pin_box xMin] [$pin_box yMin]
      }
      continue
    }
    lappend ::ram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}

# sinks by quadrant
# A clock gate counts for every register below it, so each tap stands at the centroid of its quadrant's registers.
set clock_net [[$block findBTerm dsp_clk] getNet]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set ::register_nets [dict create [$clock_net getName] {}]

# A grade may hang every gate of a branch's clip loop and loop filter on the tap of the branch's loop-stage gate, so that the settings and filter registers share the loop's clock down to the tap.
set loop_quadrants [dict create]
if {[env_var_exists_and_non_empty CLOCK_LOOP_TAP]} {
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^g_branch\[([0-9]+)\]\.u_clip_loop\.u_state_gate\.} [string map {\\ {}} [$inst getName]] -> branch]} {
      lassign [centre $inst] x y
      dict set loop_quadrants $branch [expr {($x >= $centre_x) + 2 * ($y >= $centre_y)}]
    }
  }
  if {[dict size $loop_quadrants] != 2} {
    utl::error FLW 930 "[dict size $loop_quadrants] loop-stage clock gates found, 2 expected"
  }
}

set sum {}
set gates {}
set free {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  lassign [centre $inst] x y
  set quadrant [expr {($x >= $centre_x) + 2 * ($y >= $centre_y)}]
  if {[regexp {^g_branch\[([0-9]+)\]\.u_clip_loop\.} [string map {\\ {}} [$inst getName]] -> branch] && [dict exists $loop_quadrants $branch]} {
    set quadrant [dict get $loop_quadrants $branch]
  }
  set weight 1
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    set weight [expr {[llength [$gated getITerms]] - 1}]
    dict set ::register_nets [$gated getName] {}
    dict lappend gates $quadrant $iterm
  } else {
    dict lappend free $quadrant $iterm
  }
  lassign [entry $sum $quadrant {0 0 0}] sum_x sum_y count
  dict set sum $quadrant [list [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}] [expr {$count + $weight}]]
}

# trunk and H
set port_box [[$block findBTerm dsp_clk] getBBox]
set loads [$clock_net getITerms]
set root [trunk_cell clock_root [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$core yMin] + $dbu}]]]
[$root findITerm A] connect $clock_net
set trunk [drive $root clock_trunk]
set middle [trunk_cell clock_centre [list $centre_x $centre_y]]
[$middle findITerm A] connect $trunk
set h_net [drive $middle clock_h]

# A net never takes its buffer's name, since a Verilog netlist cannot hold both.
# Each tap drives its quadrant's clock gates directly and one buffer for the free registers, so every gate stands at the top of its leaves.
set free_nets {}
for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
  if {![dict exists $sum $quadrant]} continue
  lassign [dict get $sum $quadrant] sum_x sum_y count
  set location [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
  set tap [trunk_cell clock_tap_$quadrant $location]
  [$tap findITerm A] connect $h_net
  set tap_net [drive $tap clock_tap_${quadrant}_net]
  # A quadrant's gates lie far apart, so the tap feeds them through one driver for each group of three at most, which keeps their clock slew down.
  set gate_items [lmap iterm [entry $gates $quadrant {}] {list $iterm {*}[centre [$iterm getInst]]}]
  set group_index 0
  foreach group [split_groups $gate_items 3] {
    set driver [trunk_cell clock_gates_${quadrant}_$group_index [group_centre $group]]
    [$driver findITerm A] connect $tap_net
    set gates_net [drive $driver clock_gates_${quadrant}_${group_index}_net]
    foreach item $group {
      move_load [lindex $item 0] $gates_net
    }
    incr group_index
  }
  if {[dict exists $free $quadrant]} {
    lassign $location x y
    set free_buffer [trunk_cell clock_free_$quadrant [list $x [expr {$y + 2 * [[$tap getMaster] getHeight]}]]]
    [$free_buffer findITerm A] connect $tap_net
    set free_net [drive $free_buffer clock_free_${quadrant}_net]
    foreach iterm [dict get $free $quadrant] {
      move_load $iterm $free_net
    }
    lappend free_nets clock_free_${quadrant}_net
  }
}
# the root buffer is the port's only load
foreach iterm $loads {
  if {[$iterm getInst] ne $root && [$iterm getNet] eq $clock_net} {
    utl::error FLW 920 "dsp_clk load [[$iterm getInst] getName] was left on the port"
  }
}

# The trunk and the H are routed at three times the width and twice the spacing on M5 to M7. The deck bars widths that are even multiples of the minimum on these layers (M5.W.3, M6.W.3, M7.W.3), and twice the width broke M5.W.3 at two line ends in r08.
create_ndr -name clock_trunk -width {M5:M7 *3} -spacing {M5:M7 *2}
foreach name {clock_trunk clock_h} {
  assign_ndr -ndr clock_trunk -net $name
}

# leaves
# The tree builder sees only the nets named here: the free registers of each quadrant, every gated net and apb_clk.
set leaf_nets $free_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[[$inst findITerm GCLK] getNet] getName]
    if {$gated ni $::ram_gate_nets} {
      lappend leaf_nets $gated
    }
  }
}
set ::dsp_leaf_nets $leaf_nets
lappend leaf_nets [[[$block findBTerm apb_clk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -clk_nets [join $leaf_nets " "]]
dict for {name members} $::register_nets {
  set flops {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [[$iterm getInst] getName]
    }
  }
  dict set ::register_nets $name $flops
}
foreach name $free_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend ::register_nets [$clock_net getName] [[$iterm getInst] getName]
    }
  }
}
puts "clock trunk: [llength $free_nets] taps, [llength $leaf_nets] leaf nets, [llength $::ram_gate_nets] RAM clock gates, [llength $::ram_clock_pins] RAM clock pins held back"
