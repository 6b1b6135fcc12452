set block [ord::get_db_block]
set ::balance_target 300.0
set ::balance_ceiling 340.0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc place_beside {inst iterm} {
  set box [$iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Inserts a buffer that takes over every load of a net.
proc split_net {net master_name name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set below [odb::dbNet_create $block "${name}_net"]
  $below setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $below
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $below
  place_beside $buffer [driver_of $net]
  return $buffer
}

# RAM clock pins on the register tree
# Each RAM gets its own buffer beside its clock pin, fed from the net above the leaf of the nearest register that shared its clock, so the pin sees a leaf's delay without a leaf's long wire.
set index 0
foreach entry $::ram_clock_pins {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set pin_box [$iterm getBBox]
  set best ""
  foreach flop_name [dict get $::register_nets $net_name] {
    set box [[$block findInst $flop_name] getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $flop_name
    }
  }
  if {$best eq ""} {
    utl::error FLW 921 "no register left on $net_name for $inst_name/$pin"
  }
  set leaf [[[$block findInst $nearest] findITerm CLK] getNet]
  set leaf_driver [[driver_of $leaf] getInst]
  set source $leaf
  if {[regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
    set source [[$leaf_driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] "clock_ram_$index"]
  set ram_net [odb::dbNet_create $block "clock_ram_${index}_net"]
  $ram_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $ram_net
  $iterm connect $ram_net
  place_beside $buffer $iterm
  puts "clock: $inst_name/$pin beside $nearest"
  incr index
}

# crowded tree nets
# In r10 the tree builder left one net of the branch 0 input gate driving 18 leaf buffers at 53 ps of slew, where every other net drives 14 at most at 44 ps at worst, and the input port registers below it arrived 32.5 ps after the mean. A net that drives more than 14 buffers gets a copy of its driver, fed from the same net, which takes the half of the buffers on the far side of their median.
proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers $iterm
    }
  }
  if {[llength $buffers] <= 14} continue

  set xs [lmap iterm $buffers {[[$iterm getInst] getBBox] xMin}]
  set ys [lmap iterm $buffers {[[$iterm getInst] getBBox] yMin}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? "xMin" : "yMin"}]
  set ordered [lsort -command [list apply {{axis a b} {
    expr {[[[$a getInst] getBBox] $axis] - [[[$b getInst] getBBox] $axis]}
  }} $axis] $buffers]
  set half [expr {[llength $ordered] / 2}]
  set near [lrange $ordered 0 [expr {$half - 1}]]
  set far [lrange $ordered $half end]

  set original [$driver getInst]
  set copy [odb::dbInst_create $block [$original getMaster] "clock_split_$splits"]
  set copy_net [odb::dbNet_create $block "clock_split_${splits}_net"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$original findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $far {
    set inst [$iterm getInst]
    $iterm disconnect
    [$inst findITerm A] connect $copy_net
  }
  foreach {inst loads} [list $original $near $copy $far] {
    lassign [centroid $loads] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  puts "clock: [$net getName] split, [llength $near] and [llength $far] buffers"
  incr splits
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# group balance
# The tree builder balances each gated or free group on its own, so early groups get buffers at their top until their mean arrival nears the target, as long as their latest register stays under the ceiling.
proc group_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {$pending ne {}} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF)} $master]} {
        # the tree builder's dummy loads have no output net
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend pending $below
        }
      } elseif {[regexp {^SDF} $master]} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}

set inserted 0
for {set round 0} {$round < 6} {incr round} {
  set added 0
  foreach name $::dsp_leaf_nets {
    set net [$block findNet $name]
    set arrivals [lmap pin [group_sinks $net] {get_property [get_pins $pin] arrival_max_rise}]
    if {$arrivals eq {}} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$::balance_target - $mean > 12.0 && $latest + 20.0 < $::balance_ceiling} {
      split_net $net BUFx4f_ASAP7_75t_L "clock_balance_$inserted"
      incr inserted
      incr added
    }
  }
  if {$added == 0} break
  estimate_parasitics -placement
}
puts "clock balance: $inserted buffers"

# RAM clock gates
# Each RAM's own gate hangs on the trunk with the register gates, so its pin is clocked early. A BUFx12f beside the pin keeps its slew low, and BUFx4f go in above it until the pin's arrival is near the registers' target, as long as it stays under the ceiling.
set ram_pins [dict create]
set ram_buffers 0
foreach name $::ram_gate_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend ram_pins $name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  split_net $net BUFx12f_ASAP7_75t_L "clock_ram_balance_$ram_buffers"
  incr ram_buffers
}
estimate_parasitics -placement
for {set round 0} {$round < 8} {incr round} {
  set added 0
  dict for {name pins} $ram_pins {
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
    if {$::balance_target - $latest > 12.0 && $latest + 20.0 < $::balance_ceiling} {
      split_net [$block findNet $name] BUFx4f_ASAP7_75t_L "clock_ram_balance_$ram_buffers"
      incr ram_buffers
      incr added
    }
  }
  if {$added == 0} break
  estimate_parasitics -placement
}
dict for {name pins} $ram_pins {
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    puts [format "clock: %s at %.1f ps" $pin $arrival]
    if {$arrival > $::balance_ceiling} {
      utl::warn FLW 922 "RAM clock pin $pin arrives after the ceiling"
    }
  }
}
puts "clock: $ram_buffers RAM clock buffers"

# apb_clk against dsp_clk
# The tester drives both clock pins in phase while the chains shift, so the shorter apb_clk tree gets buffers at its root until its mean arrival is within 15 ps of dsp_clk's. Otherwise the bridge's paths from apb_clk to dsp_clk see the whole difference as hold skew in that mode.
proc mean_arrival {clock} {
  set arrivals {}
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne $clock} continue
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set apb_term [$block findBTerm apb_clk]
set apb_box [$apb_term getBBox]
set apb_delays 0
for {set round 0} {$round < 24} {incr round} {
  set dsp_mean [mean_arrival dsp_clk]
  set apb_mean [mean_arrival apb_clk]
  if {$dsp_mean - $apb_mean <= 15.0} break
  set port_net [$apb_term getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "apb_clock_delay_$apb_delays"]
  set below [odb::dbNet_create $block "apb_clock_delay_${apb_delays}_net"]
  $below setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $below
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $below
  $buffer setLocation [$apb_box xMin] [expr {[$apb_box yMin] - round((2 + $apb_delays) * 0.27 * [$block getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  incr apb_delays
  estimate_parasitics -placement
}
puts [format "clock: apb_clk %d delay buffers, mean arrival %.1f ps against dsp_clk %.1f ps" $apb_delays $apb_mean $dsp_mean]

# nets that only shift makes live
# Case analysis in func holds scan_mode, scan_en and scan_in, so the flow gives the nets behind them no slew or capacitance repair. They are repaired here with the case analysis lifted.
set test_ports [get_ports {scan_mode scan_en scan_in[*]}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports
estimate_parasitics -placement

# timing repair
report_worst_slack -max
report_worst_slack -min
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
