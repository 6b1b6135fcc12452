# One corner a session: with two loaded, the fast view takes the slow corner's clock-to-output.
source [file dirname [info script]]/../scripts/handoff_libs.tcl
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set arrival $::env(HANDOFF_FF_ARRIVAL)
if {$arrival ni {early late}} {
  error "HANDOFF_FF_ARRIVAL is $arrival, not early or late"
}

read_handoff_libs $corner
read_db $::env(HANDOFF_ODB)

# constraints as built, without the port drivers
set ::clock_tree_built 1
set ::handoff_view 1
read_sdc $::env(HANDOFF_SDC)
# The port budgets time the block while the SDC is read, and the timer keeps the net models of that pass, so the parasitics are read afterwards.
read_spef $::env(HANDOFF_SPEF)

# write_timing_model sets the port delays, loads and derates aside, and counts the propagated tree into every arc
set lib $out/ibadan_cfr_$corner.lib
write_timing_model -library_name ibadan_cfr_$corner $lib

# early figures of the fast view
# write_timing_model writes only the latest clock-to-output, has no option for the earliest and sets the derates aside, so the FF view's hold and clock-to-output are rewritten from this session's own min paths with the SDC's derates, for the chip's hold checks. HANDOFF_FF_ARRIVAL=late leaves the view as release 1.0 had it.
if {$corner eq "ff" && $arrival eq "early"} {
  # After write_timing_model the output nets time without their parasitics, so these are read again.
  read_spef $::env(HANDOFF_SPEF)

  # hold at each input, by input edge, worst over the endpoints
  set figures {}
  foreach port [all_inputs] {
    if {[sta::is_clock [sta::get_port_pin $port]]} continue
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
        set clock_edge [$end target_clk_edge]
        if {$clock_edge eq "NULL"} continue
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set figure [expr {([$end target_clk_delay] - $data + [$end margin]) * 1e12}]
        set clock_port [get_full_name [lindex [[$clock_edge clock] sources] 0]]
        set key [list [get_full_name $port] $clock_port hold_[dict get {^ rising v falling} [$clock_edge transition]] ${edge}_constraint]
        if {![dict exists $figures $key] || $figure > [dict get $figures $key]} {
          dict set figures $key $figure
        }
      }
    }
  }

  # earliest clock-to-output at each output, by output edge, at the SDC's load
  set loads {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    dict set loads $name [expr {[sta::port_ext_pin_cap $port min] * 1e15}]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 100 -endpoint_path_count 100] {
        if {![regexp { (\S+) ([v^]) clk_src} [[$end path] tag] -> clock mark]} continue
        set clock [sta::find_clock $clock]
        set figure [expr {([$end data_arrival_time] - [$clock time [dict get {^ rise v fall} $mark]]) * 1e12}]
        set key [list $name [get_full_name [lindex [$clock sources] 0]] [dict get {^ rising_edge v falling_edge} $mark] cell_$edge]
        if {![dict exists $figures $key] || $figure < [dict get $figures $key]} {
          dict set figures $key $figure
        }
      }
    }
  }

  # rewrite the arcs
  # Each clock-to-output table is moved as a whole, so that it gives the earliest arrival at the pin's own capacitance plus the SDC's load. Its slope keeps the tool's figures without derate.
  set handle [open $lib]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set edited {}
  set done {}
  lassign {} pin own related type table index
  foreach line $lines {
    switch -regexp -matchvar match -- $line {
      {^\s*pin\("([^"]+)"\)} { set pin [lindex $match 1] }
      {^\s*capacitance : ([-0-9.]+);} { set own [lindex $match 1] }
      {^\s*timing\(\)} { lassign {} related type }
      {related_pin : "([^"]+)"} { set related [lindex $match 1] }
      {timing_type : (\w+);} { set type [lindex $match 1] }
      {^\s*(\w+)\(\w+\) \{} { set table [lindex $match 1]; set index {} }
      {index_1\("([^"]*)"\)} { set index [split [string map {" " ""} [lindex $match 1]] ,] }
      {^(\s*)values\("([^"]*)"\);} {
        lassign $match - indent text
        if {$type in {hold_rising hold_falling rising_edge falling_edge}
            && $table in {rise_constraint fall_constraint cell_rise cell_fall}} {
          set key [list $pin $related $type $table]
          if {![dict exists $figures $key]} {
            error "no min path gives $table of $type $pin against $related"
          }
          set figure [dict get $figures $key]
          if {[string match cell_* $table]} {
            set values [split $text ,]
            set load [expr {$own + [dict get $loads $pin]}]
            set at [expr {min(max([lsearch -bisect -real $index $load], 0), [llength $index] - 2)}]
            lassign [lrange $index $at $at+1] x0 x1
            lassign [lrange $values $at $at+1] y0 y1
            set shift [expr {$figure - ($y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0))}]
            set text [join [lmap value $values { format %.5f [expr {$value + $shift}] }] ,]
          } else {
            set text [format %.5f $figure]
          }
          set line "${indent}values(\"$text\");"
          lappend done $key
        }
      }
    }
    lappend edited $line
  }
  foreach key $done {
    dict unset figures $key
  }
  if {[dict size $figures]} {
    error "the view has no arc for [dict size $figures] min-path figures, first [lindex [dict keys $figures] 0]"
  }
  set handle [open $lib w]
  puts $handle [join $edited \n]
  close $handle
  puts "FF view: [llength $done] hold and clock-to-output tables from min paths"
}

if {$corner eq "ss"} {
  # supply pins on M8 and M9
  # The grid puts its pins on M9 alone, so the M8 straps become pin shapes of VDD and VSS here, in this session only.
  set block [ord::get_db_block]
  set m8 [[ord::get_db_tech] findLayer M8]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {"M8" in [lmap bpin [$bterm getBPins] { [[lindex [$bpin getBoxes] 0] getTechLayer] getName }]} continue
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $out/ibadan_cfr.lef

  # netlist without the cells that have only supply pins (fill, decap, taps), as the flow writes it
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/ibadan_cfr.v
}
