# starting utilisation of the fixed outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilisation [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilisation %.1f%%" \
  $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $utilisation]
# The outline no longer follows the netlist, so a synthesis that strays from the starting utilisation of 53% stops here.
if {abs($utilisation - 53.0) > 1.0} {
  utl::error FLW 920 [format "starting utilisation %.1f%% is more than one point from 53%%" $utilisation]
}

# metal-configurable ties
# The version and spare bridge bits must keep their own tie cells, which repair_tie_fanout would replace by new ones.
set ties 0
foreach inst [$block getInsts] {
  if {[string match *.u_tie.g_*.u_cell [string map {\\ {}} [$inst getName]]]} {
    $inst setDoNotTouch 1
    incr ties
  }
}
# four version bits and BRIDGE[3:2], where release 1.1 also had BRIDGE[1]
if {$ties != 6} {
  utl::error FLW 921 "$ties metal-configurable tie cells found, 6 expected"
}

# named resets
# The reset nets keep their names so that a metal-only change can reach them. Removing the buffers that drive them would rename them, so their drivers are dont-touch.
foreach name {rst apb_rst} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 922 "no net $name in the netlist"
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 923 "net $name has no driver"
  }
  $driver setDoNotTouch 1

  # repair_design cannot put a buffer ahead of a dont-touch pin and stops (RSZ-3006), so the driver's input net is held as synthesis left it
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
