read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# No register may be farther from a spare flop or gate than half the core's height (51.8 um), which a spread by density meets and a lost or bunched set of clusters does not.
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

# the spares as placed
set listing [open $::env(SPARE_LIST)]
gets $listing header
if {$header ne "name\tmaster\tunit\tcluster"} {
  fail "$::env(SPARE_LIST) has no spare list header"
}
set by_unit {}
set by_master {}
set flops {}
set gates {}
set total 0
set listed {}
while {[gets $listing line] >= 0} {
  lassign [split $line \t] name master unit cluster
  incr total
  dict set listed $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is gone"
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
  if {!$is_flop && ![$inst isDoNotTouch]} {
    fail "$name is not dont-touch"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && (![string match TIE* $master] || $cluster eq "field")} {
      fail "$name drives [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${cluster}_* [$net getName]])} {
      fail "$name/[[$iterm getMTerm] getName] is not tied in its cluster"
    }
  }
  if {$is_flop} {
    lappend flops [centre $inst]
  } elseif {![string match TIE* $master]} {
    lappend gates [centre $inst]
  }
}
close $listing
if {$total == 0} {
  fail "no spares listed"
}

# Cluster ties drive their own cluster's inputs, and the ties beside the metal-configurable fields drive nothing.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    fail "[$inst getName] is not in the spare list"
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
  puts [format "spares: master %-22s %4d" $master $count]
}

# distance from every register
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

set worst_flop 0
set worst_gate 0
set worst_flop_name ""
set worst_gate_name ""
set registers 0
set sum_flop 0.0
set sum_gate 0.0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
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
} else {
  puts [format "spares: %d registers, nearest spare flop %.1f um on average and %.1f um at most (%s)" \
    $registers [expr {$sum_flop / $registers / $dbu}] [expr {double($worst_flop) / $dbu}] $worst_flop_name]
  puts [format "spares: nearest spare gate %.1f um on average and %.1f um at most (%s)" \
    [expr {$sum_gate / $registers / $dbu}] [expr {double($worst_gate) / $dbu}] $worst_gate_name]
}
# Distances are Manhattan, between cell centres.
foreach {kind worst} [list flop $worst_flop gate $worst_gate] {
  if {$worst > $limit_um * $dbu} {
    fail [format "a register is %.1f um from the nearest spare $kind, over %.1f um" [expr {double($worst) / $dbu}] $limit_um]
  }
}

if {$failures eq {}} {
  puts "SPARES PASS"
} else {
  puts "SPARES FAIL: [llength $failures] problems"
  exit 1
}
