# Run through the flow's 'run' target on the routed base, like the hold ECO. Nothing is placed, moved, sized or removed: the change takes free spares where they stand and adds metal and vias only.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

set block [ord::get_db_block]
set ::spare_masters {
  nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x1 ao22 AO22x1
  inv INVx1 buf BUFx2 flop DFFASRHQNx1 high TIEHIx1 low TIELOx1
}

# the change
# A change file declares its new cells by kind and then wires them with these commands:
#   spare NAME KIND             a new gate or flop, taken from the free spares
#   connect NAME PIN SOURCE     an input of a new cell
#   drive PIN SOURCE            the net on an existing output pin gets SOURCE as its driver instead
#   feed PIN SOURCE             an existing input pin moves to SOURCE, after every connect
#   scan NAME before INSTANCE   the new flop NAME stands ahead of INSTANCE in its scan chain
# SOURCE is {pin INSTANCE/PIN} (the net on that pin), {net NAME} or {cell NAME PIN} (an output of a new cell).
set ::eco_cells {}
set ::eco_inputs {}
set ::eco_drives {}
set ::eco_feeds {}
set ::eco_scan {}

proc spare {name kind} {
  if {![dict exists $::spare_masters $kind]} {
    utl::error FLW 940 "spare $name: no spare of kind $kind"
  }
  dict set ::eco_cells $name $kind
}

proc connect {name pin source} {
  if {![dict exists $::eco_cells $name]} {
    utl::error FLW 941 "connect: $name is not declared"
  }
  lappend ::eco_inputs [list $name $pin $source]
}

proc drive {pin source} {
  lappend ::eco_drives [list $pin $source]
}

proc feed {pin source} {
  lappend ::eco_feeds [list $pin $source]
}

proc scan {name before instance} {
  if {![dict exists $::eco_cells $name] || [dict get $::eco_cells $name] ne "flop" || $before ne "before"} {
    utl::error FLW 950 "scan $name $before $instance: give a new flop and 'before INSTANCE'"
  }
  lappend ::eco_scan [list $name $instance]
}

source $::env(ECO_CHANGE)

proc existing_iterm {reference} {
  set slash [string last / $reference]
  set inst [[ord::get_db_block] findInst [string range $reference 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 942 "no instance [string range $reference 0 [expr {$slash - 1}]]"
  }
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 943 "no pin $reference"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Anchors are the existing instances that a source names: a pin's instance, or every instance on a net.
proc anchors {source} {
  lassign $source kind first
  switch $kind {
    pin {
      return [list [centre [[existing_iterm $first] getInst]]]
    }
    net {
      set net [[ord::get_db_block] findNet $first]
      if {$net eq "NULL"} {
        utl::error FLW 944 "no net $first"
      }
      set points {}
      foreach iterm [$net getITerms] {
        lappend points [centre [$iterm getInst]]
      }
      return $points
    }
    cell {
      if {[dict exists $::eco_mapped $first]} {
        return [list [centre [dict get $::eco_mapped $first]]]
      }
      return {}
    }
    default {
      utl::error FLW 945 "unknown source $source"
    }
  }
}

# spares
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# mapping
# Each new cell takes the free spare of its kind nearest the centroid of what it connects to, in the order declared, so a cell fed only by new cells follows those already mapped.
set ::eco_mapped {}
set map_log [open $::env(RESULTS_DIR)/eco_map.tsv w]
puts $map_log "cell\tkind\tspare\tx_um\ty_um\tdistance_um"
set dbu [$block getDbUnitsPerMicron]
dict for {name kind} $::eco_cells {
  set points {}
  foreach input $::eco_inputs {
    lassign $input cell pin source
    if {$cell eq $name} {
      lappend points {*}[anchors $source]
    } elseif {[lindex $source 0] eq "cell" && [lindex $source 1] eq $name && [dict exists $::eco_mapped $cell]} {
      lappend points [centre [dict get $::eco_mapped $cell]]
    }
  }
  foreach drive $::eco_drives {
    lassign $drive pin source
    if {[lindex $source 0] eq "cell" && [lindex $source 1] eq $name} {
      set net [[existing_iterm $pin] getNet]
      foreach iterm [$net getITerms] {
        lappend points [centre [$iterm getInst]]
      }
    }
  }
  foreach feed $::eco_feeds {
    lassign $feed pin source
    if {[lindex $source 0] eq "cell" && [lindex $source 1] eq $name} {
      lappend points [centre [[existing_iterm $pin] getInst]]
    }
  }
  if {$points eq {}} {
    utl::error FLW 946 "$name connects to nothing placed"
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]

  set master [dict get $::spare_masters $kind]_ASAP7_75t_L
  if {![dict exists $free $master] || [dict get $free $master] eq {}} {
    utl::error FLW 947 "no free $master is left for $name"
  }
  set best ""
  set best_distance inf
  foreach inst [dict get $free $master] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set ::eco_mapped $name $best
  lassign [centre $best] sx sy
  puts $map_log [format "%s\t%s\t%s\t%.3f\t%.3f\t%.1f" $name $kind [$best getName] \
    [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] [expr {double($best_distance) / $dbu}]]
}
close $map_log

# wiring
# The fill stays, because no cell moves and the base layers must not change.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set ::touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc output_net {name pin} {
  set iterm [[dict get $::eco_mapped $name] findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] eco_${name}_[string tolower $pin]]
    $iterm connect $net
  }
  touch [$iterm getNet]
  return [$iterm getNet]
}

proc source_net {source} {
  lassign $source kind first second
  switch $kind {
    pin {
      set net [[existing_iterm $first] getNet]
    }
    net {
      set net [[ord::get_db_block] findNet $first]
    }
    cell {
      return [output_net $first $second]
    }
  }
  touch $net
  return $net
}

# Dont-touch cells refuse new connections, so the mark is lifted on the cells that the change touches and set again afterwards.
set held {}
foreach inst [dict values $::eco_mapped] {
  lappend held $inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
}
foreach change [concat $::eco_drives $::eco_feeds] {
  set inst [[existing_iterm [lindex $change 0]] getInst]
  lappend held $inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
}

foreach drive $::eco_drives {
  lassign $drive pin source
  set old [existing_iterm $pin]
  set net [$old getNet]
  touch $net
  $old disconnect
  lassign $source kind name output
  if {$kind ne "cell"} {
    utl::error FLW 948 "drive $pin: the new driver must be a new cell"
  }
  [[dict get $::eco_mapped $name] findITerm $output] connect $net
  puts "eco: [$net getName] is driven by $name ([[dict get $::eco_mapped $name] getName]) instead of $pin"
}

foreach input $::eco_inputs {
  lassign $input name pin source
  set iterm [[dict get $::eco_mapped $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 949 "$name has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net $source]
}

foreach feed $::eco_feeds {
  lassign $feed pin source
  set iterm [existing_iterm $pin]
  if {![$iterm isInputSignal]} {
    utl::error FLW 951 "feed $pin: not an input"
  }
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  $iterm connect [source_net $source]
  puts "eco: $pin moves from [$old getName] to [[$iterm getNet] getName]"
}

foreach {inst mark} $held {
  $inst setDoNotTouch $mark
}

# scan chains
# The new flop takes the place of INSTANCE in the chain, which moves one position on. Its QN inverts like an SDFH's, so every later element gains an inversion.
if {$::eco_scan ne {}} {
  set stream [open $::env(RESULTS_DIR)/chains.tsv]
  set rows [split [string trimright [read $stream] \n] \n]
  close $stream
  foreach entry $::eco_scan {
    lassign $entry name instance
    set flop [dict get $::eco_mapped $name]
    set index [lsearch -exact -index 2 [lmap row $rows {split $row \t}] $instance]
    if {$index < 1} {
      utl::error FLW 952 "scan $name: $instance is in no chain"
    }
    lassign [split [lindex $rows $index] \t] chain position - - clock inversions
    set updated {}
    foreach row $rows {
      set fields [split $row \t]
      if {[lindex $fields 0] eq $chain && [string is integer [lindex $fields 1]] && [lindex $fields 1] >= $position} {
        lset fields 1 [expr {[lindex $fields 1] + 1}]
        lset fields 5 [expr {[lindex $fields 5] + 1}]
      }
      lappend updated [join $fields \t]
    }
    set rows [linsert $updated $index [join [list $chain $position [$flop getName] [[$flop getMaster] getName] $clock $inversions] \t]]
    puts "eco: [$flop getName] enters chain $chain at position $position, ahead of $instance"

    set stream [open $::env(RESULTS_DIR)/chains_summary.tsv]
    set summary [split [string trimright [read $stream] \n] \n]
    close $stream
    set summary [lmap row $summary {
      set fields [split $row \t]
      if {[lindex $fields 0] eq $chain} {
        lset fields 1 [expr {[lindex $fields 1] + 1}]
        lset fields 3 [expr {[lindex $fields 3] + 1}]
      }
      join $fields \t
    }]
    set stream [open $::env(RESULTS_DIR)/chains_summary.tsv w]
    puts $stream [join $summary \n]
    close $stream
  }
  set stream [open $::env(RESULTS_DIR)/chains.tsv w]
  puts $stream [join $rows \n]
  close $stream
}

dict for {name inst} $::eco_mapped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_* [$net getName]]} {
      puts "eco: $name ([$inst getName]) keeps [[$iterm getMTerm] getName] on its tie"
    }
  }
}

# Only the changed nets lose their wires, so every other wire and via stays as it was.
dict for {name net} $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $::eco_mapped] spares used, [dict size $::touched] nets to route again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_metal_route_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  puts "eco: detailed routing stopped ($message), so every signal wire is routed again from its guide"
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}$route_args
}

check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
