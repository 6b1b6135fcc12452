set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# cluster content
# ASAP7 has no two-input multiplexer, so AO22x1 with one of the inverters on the select stands in for it. The flop has asynchronous set and reset, which lets an ECO build either reset style.
set cluster_cells {
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x1
  flop DFFASRHQNx1 ao22 AO22x1 inv_0 INVx1 inv_1 INVx1 buf BUFx2 high TIEHIx1 low TIELOx1
}
set cluster_count 72
set bin_um 8.0

# units by the start of their registers' names
set ::spare_units {
  loop_b0 {g_branch[0].u_clip_loop.}
  loop_b1 {g_branch[1].u_clip_loop.}
  align_b0 {g_branch[0].u_gain_align.}
  align_b1 {g_branch[1].u_gain_align.}
  coef_loader {u_coef_loader.}
  snapshot {u_snapshot.}
  apb {u_apb_regs. u_bridge. u_ctrl_regs. u_sync_}
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc unit_of {name} {
  dict for {unit prefixes} $::spare_units {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        return $unit
      }
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# logic density
# Each bin counts its standard cells and takes the unit that owns most of its named registers, because ABC's gates carry no module name.
set bin [expr {round($bin_um * $dbu)}]
set cells {}
set owners {}
set sum_x {}
set sum_y {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  lassign [centre $inst] x y
  set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
  dict incr cells $key
  dict set sum_x $key [expr {[dict exists $sum_x $key] ? [dict get $sum_x $key] + $x : $x}]
  dict set sum_y $key [expr {[dict exists $sum_y $key] ? [dict get $sum_y $key] + $y : $y}]
  if {[string match SDF* [$master getName]]} {
    set unit [unit_of [plain [$inst getName]]]
    if {$unit ne ""} {
      dict set owners $key $unit [expr {[dict exists $owners $key $unit] ? [dict get $owners $key $unit] + 1 : 1}]
    }
  }
}

set unit_of_bin {}
dict for {key count} $cells {
  set best ""
  set best_count 0
  if {[dict exists $owners $key]} {
    dict for {unit flops} [dict get $owners $key] {
      if {$flops > $best_count} {
        set best $unit
        set best_count $flops
      }
    }
  }
  dict set unit_of_bin $key $best
}

# Bins without registers join the nearest bin that has them.
set owned [dict keys [dict filter $unit_of_bin value ?*]]
dict for {key unit} $unit_of_bin {
  if {$unit ne ""} continue
  lassign $key bx by
  set nearest ""
  set nearest_distance inf
  foreach other $owned {
    lassign $other ox oy
    set distance [expr {hypot($ox - $bx, $oy - $by)}]
    if {$distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  dict set unit_of_bin $key [dict get $unit_of_bin $nearest]
}

# clusters by density
# Highest averages over the bins: each cluster goes to the bin with the most cells per cluster it would hold, so clusters follow the logic and spread over it. Each unit first takes two clusters in its own bins, so the small control units get spares too.
set minimum_per_unit 2
set placed_in {}
set sites {}

proc pick_bin {keys cells placed_in} {
  set best ""
  set best_score -1
  foreach key [lsort $keys] {
    set held [expr {[dict exists $placed_in $key] ? [dict get $placed_in $key] : 0}]
    set score [expr {double([dict get $cells $key]) / ($held + 1)}]
    if {$score > $best_score} {
      set best $key
      set best_score $score
    }
  }
  return $best
}

set order {}
foreach {unit prefixes} $::spare_units {
  set keys [dict keys [dict filter $unit_of_bin value $unit]]
  for {set index 0} {$index < $minimum_per_unit} {incr index} {
    lappend order $keys
  }
}
while {[llength $order] < $cluster_count} {
  lappend order [dict keys $cells]
}

set index 0
foreach keys $order {
  set best [pick_bin $keys $cells $placed_in]
  set held [expr {[dict exists $placed_in $best] ? [dict get $placed_in $best] : 0}]
  dict set placed_in $best [expr {$held + 1}]
  set count [dict get $cells $best]
  set x [expr {[dict get $sum_x $best] / $count}]
  set y [expr {[dict get $sum_y $best] / $count + $held * 2 * $row_height}]
  lappend sites [list $index [dict get $unit_of_bin $best] $x $y]
  incr index
}

proc new_spare {master_name name x y} {
  set master [[ord::get_db] findMaster ${master_name}_ASAP7_75t_L]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach supply {VDD VSS} {
    set pin [$inst findITerm $supply]
    $pin connect [[ord::get_db_block] findNet $supply]
    $pin setSpecial
  }
  return $inst
}

proc tie_net {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm $pin] connect $net
  return $net
}

# clusters
# Inputs are tied to the cluster's own tie cells and outputs stay free. Every spare is dont-touch except the flop, whose dont-touch flag stops the tree builder, and which nothing else sizes or removes, because it drives nothing.
set spares [open $::env(RESULTS_DIR)/spares.tsv w]
puts $spares "name\tmaster\tunit\tcluster"
set by_unit {}
foreach site $sites {
  lassign $site index unit x y
  dict incr by_unit $unit
  set column 0
  set line 0
  set members {}
  foreach {role master_name} $cluster_cells {
    if {$role eq "flop"} {
      set column 0
      set line 1
    }
    set inst [new_spare $master_name spare_${index}_$role [expr {$x + $column}] [expr {$y + $line * $row_height}]]
    set column [expr {$column + [[$inst getMaster] getWidth]}]
    dict set members $role $inst
  }
  # The tie nets must not take the ties' own names, which the Verilog and SPEF writers would then give to both.
  set low [tie_net [dict get $members low] L spare_${index}_tie_low]
  set high [tie_net [dict get $members high] H spare_${index}_tie_high]
  dict for {role inst} $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in {SETN RESETN}} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
    puts $spares "[$inst getName]\t[[$inst getMaster] getName]\t$unit\t$index"
  }
}

# spare ties beside the metal-configurable fields
# Each version and spare bridge bit gets a high and a low tie beside its own, so a revision changes the bit by moving one connection.
set field_ties 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![string match *.u_tie.g_*.u_cell $name]} continue
  lassign [centre $inst] x y
  set tag [string map {. _ [ _ ] _} [string range $name 0 [expr {[string first .u_tie. $name] - 1}]]]
  foreach {role master_name} {high TIEHIx1 low TIELOx1} offset {1 2} {
    set spare [new_spare $master_name spare_tie_${tag}_$role [expr {$x + $offset * 4 * [[$inst getMaster] getWidth]}] $y]
    $spare setDoNotTouch 1
    puts $spares "[$spare getName]\t[[$spare getMaster] getName]\tapb\tfield"
  }
  incr field_ties
}
close $spares
if {$field_ties != 6} {
  utl::error FLW 930 "$field_ties metal-configurable tie cells found, 6 expected"
}

set spare_count [expr {$cluster_count * [llength $cluster_cells] / 2 + 2 * $field_ties}]
puts "spares: $cluster_count clusters of [expr {[llength $cluster_cells] / 2}] cells and [expr {2 * $field_ties}] field ties, $spare_count cells"
dict for {unit count} $by_unit {
  puts [format "spares: %-12s %3d clusters" $unit $count]
}

# starting utilisation with the spares
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  set area [expr {$area + $cell_area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $cell_area}]
  }
}
puts [format "spares: %.1f um2, utilisation %.1f%% with them and %.1f%% without" \
  [expr {$spare_area / $dbu / $dbu}] [expr {100 * $area / $core_area}] [expr {100 * ($area - $spare_area) / $core_area}]]
