set block [ord::get_db_block]
set chain_count 16

source $::env(FLOW_SCRIPTS)/groups.tcl

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a clock net up through gates and buffers to its port, so a gated flop gets its master clock.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} break
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 910 "a flop clock net does not trace back to a clock port"
}

proc new_cell {master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops and clocks
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set clock_of $inst [clock_root [[$inst findITerm CLK] getNet]]
  }
}

# A synchroniser's first stage goes straight ahead of its second, so it feeds nothing but that flop and never ends a chain.
set second_of {}
foreach inst $flops {
  if {![regexp {\.stage1[\[$]} [$inst getName]]} continue
  set followers {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
      foreach next [[[$load findITerm Y] getNet] getITerms] {
        if {[$next isInputSignal] && [[$next getMTerm] getName] eq "D"} {
          lappend followers [$next getInst]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend followers $load
    }
  }
  if {[llength $followers] != 1} {
    utl::error FLW 911 "synchroniser stage [$inst getName] feeds [llength $followers] flops"
  }
  dict set second_of $inst [lindex $followers 0]
}
set first_of {}
dict for {first second} $second_of {
  dict set first_of $second $first
}

# units in bands from north to south
set units {}
foreach inst $flops {
  if {[dict exists $second_of $inst]} continue
  set members [expr {[dict exists $first_of $inst] ? [list [dict get $first_of $inst] $inst] : [list $inst]}]
  lassign [centre $inst] x y
  lappend units [list $x $y $members]
}
set units [lsort -integer -decreasing -index 1 $units]
set total [llength $flops]
set chains {}
set chain {}
set filled 0
foreach unit $units {
  lappend chain $unit
  incr filled [llength [lindex $unit 2]]
  if {$filled >= ([llength $chains] + 1) * $total / double($chain_count) && [llength $chains] < $chain_count - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

# Each band runs along x, alternating in direction. The apb_clk flops of a band go first, so a chain changes clock at most once and ends on a dsp_clk flop.
set ordered {}
set index 0
foreach chain $chains {
  set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
  set chain [lsort -integer $direction -index 0 $chain]
  set apb {}
  set dsp {}
  foreach unit $chain {
    foreach inst [lindex $unit 2] {
      if {[dict get $clock_of $inst] eq "dsp_clk"} {
        lappend dsp $inst
      } else {
        lappend apb $inst
      }
    }
  }
  lappend ordered [concat $apb $dsp]
  incr index
}

# stitching
set scan_mode [[$block findBTerm scan_mode] getNet]
set tsv [open $::env(RESULTS_DIR)/chains.tsv w]
puts $tsv "chain\tposition\tinstance\tcell\tclock\tinversions"
set summary [open $::env(RESULTS_DIR)/chains_summary.tsv w]
puts $summary "chain\tflops\tlockups\tinversions\tfirst\tlast"
set lockups 0
for {set index 0} {$index < $chain_count} {incr index} {
  set members [lindex $ordered $index]

  # scan_in port and its buffer
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $in_net
  }
  set in_buffer [new_cell BUFx2_ASAP7_75t_L "scan_in_buffer_$index" [port_location "scan_in\[$index\]"]]
  hook $in_buffer A $in_net
  set net [output_net $in_buffer Y]

  # hold delay on scan_in
  # The pin's hold budget is taken at the mean clock arrival, and the first flop of a chain can be clocked up to 30 ps after it. One HB4xp67 adds at least 34 ps at FF, early derate included, and shift setup has about 4 ns to spare. Repair must not size it away, so it stands beside the first flop, and the port buffer drives the long wire.
  set in_delay [new_cell HB4xp67_ASAP7_75t_L "scan_in_delay_$index" [centre [lindex $members 0]]]
  hook $in_delay A $net
  set net [output_net $in_delay Y]
  # global_connect skips dont-touch cells, so the supplies are tied first, as special connections like the ones it makes
  foreach supply {VDD VSS} {
    set supply_pin [$in_delay findITerm $supply]
    $supply_pin connect [$block findNet $supply]
    $supply_pin setSpecial
  }
  $in_delay setDoNotTouch 1

  set position 0
  set inversions 0
  set chain_lockups 0
  set previous NULL
  puts $tsv "$index\t$position\tscan_in\[$index\]\tport\t-\t0"
  foreach inst $members {
    set clock [dict get $clock_of $inst]
    if {$previous ne "NULL" && [dict get $clock_of $previous] ne $clock} {
      # The latch is open while its launching clock is low, so it holds the bit for half a cycle against the other tree's skew.
      set latch [new_cell DLLx1_ASAP7_75t_R "scan_lockup_${index}_$chain_lockups" [centre $previous]]
      hook $latch D $net
      hook $latch CLK [[$previous findITerm CLK] getNet]
      set net [output_net $latch Q]
      incr position
      puts $tsv "$index\t$position\t[plain [$latch getName]]\tDLLx1_ASAP7_75t_R\t[dict get $clock_of $previous]\t$inversions"
      incr chain_lockups
      incr lockups
    }
    hook $inst SI $net
    set net [output_net $inst QN]
    incr inversions
    incr position
    puts $tsv "$index\t$position\t[plain [$inst getName]]\t[[$inst getMaster] getName]\t$clock\t$inversions"
    set previous $inst
  }

  # The last flop reaches scan_out only in scan mode. In functional use the port keeps the RTL's constant 0, so no dsp_clk path meets the port's apb_clk budget.
  set gate [new_cell AND2x2_ASAP7_75t_L "scan_out_gate_$index" [centre $previous]]
  hook $gate A $net
  hook $gate B $scan_mode
  set gated [output_net $gate Y]
  set out_buffer [new_cell BUFx2_ASAP7_75t_L "scan_out_buffer_$index" [port_location "scan_out\[$index\]"]]
  hook $out_buffer A $gated
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set tied [$out_term getNet]
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  $out_term disconnect
  $out_term connect $out_net
  [$out_buffer findITerm Y] connect $out_net
  lappend tied_nets [$tied getName]
  incr position
  puts $tsv "$index\t$position\tscan_out\[$index\]\tport\t-\t$inversions"
  puts $summary "$index\t[llength $members]\t$chain_lockups\t$inversions\t[plain [[lindex $members 0] getName]]\t[plain [$previous getName]]"
}
close $tsv
close $summary

# the constant that drove scan_out, with its buffers
set removed 0
set pending $tied_nets
while {$pending ne {}} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  set source [driver $net]
  if {$source ne "NULL"} {
    set inst [$source getInst]
    if {![regexp {^(BUF|TIELO)} [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend pending [[$input getNet] getName]
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}

# Case analysis keeps buffer_ports off scan_en and scan_mode, so they get their port buffers here.
proc port_buffer {name master} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  set buffer [new_cell $master "${name}_buffer" [port_location $name]]
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm Y] connect $buffered
  foreach iterm $loads {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    $iterm disconnect
    [$inst findITerm $pin] connect $buffered
  }
  [$buffer findITerm A] connect $net
  return $buffered
}

# Builds the tree level by level from the loads up; each level is a list of master and group size.
proc buffer_tree {net name levels} {
  set level {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    lappend level [list $iterm $x $y]
  }
  set count 0
  set depth 0
  foreach {master limit} $levels {
    if {[llength $level] <= $limit} break
    set next {}
    foreach group [split_groups $level $limit] {
      set location [group_centre $group]
      set buffer [new_cell $master "${name}_${depth}_$count" $location]
      set group_net [output_net $buffer Y]
      foreach item $group {
        set iterm [lindex $item 0]
        hook [$iterm getInst] [[$iterm getMTerm] getName] $group_net
      }
      [$buffer findITerm A] connect $net
      lappend next [list [$buffer findITerm A] {*}$location]
      incr count
    }
    set level $next
    incr depth
  }
  return $count
}

# scan_en tree
# scan_en reaches every flop and clock gate. The loads are cut across the longer side of their box, in proportion to the groups on each side, until a group holds 16 at most, each group under a BUFx4f at its centre; the buffers are grouped the same way, 8 to a BUFx12f, up to the port buffer.
set scan_en_buffers [buffer_tree [port_buffer scan_en BUFx12f_ASAP7_75t_L] scan_en {BUFx4f_ASAP7_75t_L 16 BUFx12f_ASAP7_75t_L 8 BUFx12f_ASAP7_75t_L 8}]

# scan_mode tree
# scan_mode reaches the scan_out gates at the chain ends, all round the core, and the reset bypasses.
set scan_mode_buffers [buffer_tree [port_buffer scan_mode BUFx12f_ASAP7_75t_L] scan_mode {BUFx4f_ASAP7_75t_L 4}]

set lengths [lmap chain $ordered {llength $chain}]
puts "scan chains: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches, $removed constant cells removed, $scan_en_buffers scan_en and $scan_mode_buffers scan_mode buffers"
