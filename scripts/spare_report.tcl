read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# No register may be farther from a free spare flop or gate than half the core's height (51.8 um), which a spread by density meets and a lost or bunched set of clusters does not.
set limit_um [expr {[info exists ::env(SPARE_LIMIT_UM)] ? $::env(SPARE_LIMIT_UM) : 50.0}]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL spares: $message"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spares taken by a metal change
# The change's map names every spare it took, so a spare whose inputs alone were rewired still counts as used.
set mapped {}
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
  if {![file exists $::env(SPARE_MAP)]} {
    fail "no change map at $::env(SPARE_MAP)"
  } else {
    set stream [open $::env(SPARE_MAP)]
    gets $stream header
    if {[lrange [split $header \t] 0 2] ne {cell kind spare}} {
      fail "$::env(SPARE_MAP) has no change map header"
    }
    while {[gets $stream line] >= 0} {
      lassign [split $line \t] cell kind spare
      dict set mapped $spare $cell
    }
    close $stream
    puts "spares: change map $::env(SPARE_MAP), [dict size $mapped] spares taken"
  }
}

proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# the spares as placed
set listing [open $::env(SPARE_LIST)]
gets $listing header
if {$header ne "name\tmaster\tunit\tcluster"} {
  fail "$::env(SPARE_LIST) has no spare list header"
}
set by_unit {}
set by_master {}
set used_by_master {}
set used {}
set flops {}
set gates {}
set total 0
set listed {}
while {[gets $listing line] >= 0} {
  lassign [split $line \t] name master unit cluster
  incr total
  dict set listed $name 1
  dict incr by_master $master 0
  dict incr used_by_master $master 0
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is missing from the database"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is [[$inst getMaster] getName], not $master"
  }
  dict incr by_unit $unit
  dict incr by_master $master
  foreach supply {VDD VSS} {
    set pin [$inst findITerm $supply]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $supply} {
      fail "$name/$supply is not on $supply"
    }
  }
  set is_flop [string match DFF* $master]
  set is_tie [string match TIE* $master]
  if {!$is_flop && ![$inst isDoNotTouch]} {
    fail "$name is not dont-touch"
  }

  # A cluster tie in place drives its cluster's tie net, and any other spare in place drives nothing.
  set driven {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend driven [[$iterm getNet] getName]
    }
  }
  set in_place {}
  if {$is_tie && $cluster ne "field"} {
    set in_place [list spare_${cluster}_tie_[expr {[string match TIEHI* $master] ? "high" : "low"}]]
  }
  if {$driven ne $in_place || [dict exists $mapped $name]} {
    dict incr used_by_master $master
    dict set used $name $master
    set role [expr {[dict exists $mapped $name] ? "for [dict get $mapped $name]" : "outside the change map"}]
    puts "spares: used $name ($master) $role, driving [expr {$driven eq {} ? "nothing" : [join $driven {, }]}]"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        fail "$name/[[$iterm getMTerm] getName] is open"
      }
    }
    continue
  }

  # Free spares stay tied as in the base: SETN and RESETN to the cluster's high tie, every other input to its low tie.
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set level [expr {$pin in {SETN RESETN} ? "high" : "low"}]
    if {$net eq "NULL"} {
      fail "$name/$pin is not tied"
    } elseif {[$net getName] ne "spare_${cluster}_tie_$level"} {
      fail "$name/$pin is on [$net getName], not on spare_${cluster}_tie_$level"
    } elseif {[tie_driver $net] ne "spare_${cluster}_$level"} {
      fail "$name/$pin is on spare_${cluster}_tie_$level, which is not driven by spare_${cluster}_$level"
    }
  }
  if {$is_flop} {
    lappend flops [centre $inst]
  } elseif {!$is_tie} {
    lappend gates [centre $inst]
  }
}
close $listing
if {$total == 0} {
  fail "no spares listed"
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    fail "[$inst getName] is not in the spare list"
  }
}
dict for {spare cell} $mapped {
  if {![dict exists $listed $spare]} {
    fail "the change map takes $spare for $cell, which is not in the spare list"
  }
}

set spare_area 0.0
dict for {name flag} $listed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "spares: %d cells, %.1f um2, %.2f%% of the core" $total [expr {$spare_area / $dbu / $dbu}] [expr {100 * $spare_area / $core_area}]]
dict for {unit count} $by_unit {
  puts [format "spares: unit %-12s %4d cells" $unit $count]
}
dict for {master count} $by_master {
  set taken [dict get $used_by_master $master]
  puts [format "spares: master %-22s %4d, %3d used, %4d free" $master $count $taken [expr {$count - $taken}]]
}
puts [format "spares: %d used, %d free" [dict size $used] [expr {$total - [dict size $used]}]]

# distance from every register to the free spares
proc nearest {point points} {
  lassign $point x y
  set best inf
  foreach other $points {
    set distance [expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# The registers are the scan flops and every spare flop now in use.
set worst_flop 0
set worst_gate 0
set worst_flop_name ""
set worst_gate_name ""
set registers 0
set sum_flop 0.0
set sum_gate 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && !([dict exists $used [$inst getName]] && [string match DFF* $master])} continue
  incr registers
  set point [centre $inst]
  set to_flop [nearest $point $flops]
  set to_gate [nearest $point $gates]
  set sum_flop [expr {$sum_flop + $to_flop}]
  set sum_gate [expr {$sum_gate + $to_gate}]
  if {$to_flop > $worst_flop} {
    set worst_flop $to_flop
    set worst_flop_name [$inst getName]
  }
  if {$to_gate > $worst_gate} {
    set worst_gate $to_gate
    set worst_gate_name [$inst getName]
  }
}
if {$registers == 0} {
  fail "no registers found"
} elseif {$flops eq {} || $gates eq {}} {
  fail "no free spare flop or gate is left"
} else {
  puts [format "spares: %d registers, nearest free spare flop %.1f um on average and %.1f um at most (%s)" \
    $registers [expr {$sum_flop / $registers / $dbu}] [expr {double($worst_flop) / $dbu}] $worst_flop_name]
  puts [format "spares: nearest free spare gate %.1f um on average and %.1f um at most (%s)" \
    [expr {$sum_gate / $registers / $dbu}] [expr {double($worst_gate) / $dbu}] $worst_gate_name]
}
# Distances are Manhattan, between cell centres.
foreach {kind worst} [list flop $worst_flop gate $worst_gate] {
  if {$worst > $limit_um * $dbu} {
    fail [format "a register is %.1f um from the nearest free spare $kind, over %.1f um" [expr {double($worst) / $dbu}] $limit_um]
  }
}

if {$failures eq {}} {
  puts "SPARES PASS"
} else {
  puts "SPARES FAIL: [llength $failures] problems"
  exit 1
}
