# cell arcs from output ports, and no common period of the two clocks
suppress_msg 1212 1010
source [file dirname [info script]]/handoff_libs.tcl

proc library_names {} {
  set names {}
  set libraries [sta::liberty_library_iterator]
  while {[$libraries has_next]} {
    lappend names [[$libraries next] name]
  }
  $libraries finish
  return $names
}

# file of each library, for the driving cell's tables
set library_files {}
rename read_liberty read_liberty_file
proc read_liberty {args} {
  set known [library_names]
  read_liberty_file {*}$args
  foreach name [library_names] {
    if {$name ni $known} {
      dict set ::library_files $name [lindex $args end]
    }
  }
}

read_handoff_libs $::env(DRIVE_CORNER)
read_db $::env(DRIVE_ODB)

# the routed block as sign-off times it
read_spef $::env(DRIVE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DRIVE_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(DRIVE_SPEF)

proc ps {time} {
  format %.6f [expr {[sta::time_ui_sta $time] * 1e12}]
}

# driving cells as the timer holds them
# write_sdc gives every option explicitly, the input transitions included, so its lines are read back in a safe interpreter.
set written $::env(DRIVE_OUT).sdc
write_sdc -no_timestamp -digits 6 $written
set reader [interp create -safe]
$reader eval {
  proc get_ports {args} { lindex $args end }
  proc set_driving_cell {args} { return $args }
}
set drivers {}
set stream [open $written]
while {[gets $stream line] >= 0} {
  if {![string match "set_driving_cell *" $line]} continue
  set words [$reader eval $line]
  set driver [dict create -library {} -from_pin {} -input_transition_rise 0 -input_transition_fall 0]
  foreach {option value} [lrange $words 0 end-1] {
    if {![dict exists $driver $option] && $option ni {-lib_cell -pin}} {
      error "unexpected $option in '$line'"
    }
    dict set driver $option $value
  }
  foreach port [lindex $words end] {
    dict set drivers $port $driver
  }
}
close $stream
interp delete $reader
file delete $written

set out [open $::env(DRIVE_OUT) w]
puts $out [join {port direction load_pin driver_cell driver_library from_pin to_pin slew_rise_ps slew_fall_ps late_rise_ps early_rise_ps late_fall_ps early_fall_ps} \t]

# driver delay into each input's net, clocks included
# The timer puts the driving cell's delay above its delay at no load on the wire arc from the port to its load, with the wire's own delay. Both are read before derates, because a chip that times the view derates its own wire arc the same way.
# The supply ports are inputs of the view, so they are listed without a driver.
set named [lmap port [get_ports *] { list [get_full_name $port] $port }]
foreach entry [lsort -index 0 $named] {
  lassign $entry name port
  set direction [sta::port_direction $port]
  if {$direction in {power ground}} {
    puts $out [join [concat $name $direction [lrepeat 11 -]] \t]
    continue
  }
  if {$direction ne "input"} continue
  if {![dict exists $drivers $name]} {
    error "$name has no driving cell"
  }
  set driver [dict get $drivers $name]
  set cells [get_lib_cells -quiet [expr {[dict get $driver -library] eq "" ? "*" : [dict get $driver -library]}]/[dict get $driver -lib_cell]]
  if {[llength $cells] != 1} {
    error "the driving cell of $name is found [llength $cells] times"
  }
  set library [[lindex $cells 0] liberty_library]
  if {![dict exists $library_files [$library name]]} {
    error "no file for the library [$library name]"
  }

  set edges [get_timing_edges -from [sta::get_port_pin $port]]
  if {[llength $edges] > 1} {
    error "$name drives [llength $edges] pins, not one buffer"
  }
  set row [list $name $direction]
  if {[llength $edges]} {
    set edge [lindex $edges 0]
    lappend row [get_full_name [get_property $edge to_pin]]
  } else {
    lappend row -
  }
  lappend row [dict get $driver -lib_cell] [dict get $library_files [$library name]] \
    [expr {[dict get $driver -from_pin] eq "" ? "-" : [dict get $driver -from_pin]}] [dict get $driver -pin] \
    [ps [dict get $driver -input_transition_rise]] [ps [dict get $driver -input_transition_fall]]
  foreach property {delay_max_rise delay_min_rise delay_max_fall delay_min_fall} {
    if {[llength $edges]} {
      lappend row [ps [get_property $edge $property]]
    } else {
      lappend row -
    }
  }
  puts $out [join $row \t]
}
close $out
