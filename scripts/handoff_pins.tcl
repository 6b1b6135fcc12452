read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc rect {box} {
  join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.4f [expr {$value / $::micron}] }] \t
}

set out [open $::env(HANDOFF_OUT) w]
puts $out "kind\tname\tlayer\tx0\ty0\tx1\ty1"
puts $out "die\t-\t-\t[rect [$block getDieArea]]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "port\t[$bterm getName]\t[[$box getTechLayer] getName]\t[rect $box]"
    }
  }
}

# the M8 straps, which the hand-off LEF gives as supply pins where the grid has none on M8
foreach name {VDD VSS} {
  if {"M8" in [lmap bpin [[$block findBTerm $name] getBPins] { [[lindex [$bpin getBoxes] 0] getTechLayer] getName }]} continue
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      puts $out "strap\t$name\tM8\t[rect $wire]"
    }
  }
}
close $out
