# cell arcs from output ports, and no common period of the two clocks
suppress_msg 1212 1010
# One corner a session, as sign-off times it.
source [file dirname [info script]]/handoff_libs.tcl

read_handoff_libs $::env(PORT_CORNER)
read_db $::env(PORT_ODB)
read_spef $::env(PORT_SPEF)

# sign-off's constraints as written, port drivers and loads included
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
# read again, as sign-off does, so that no net model of the budgets' timing pass is kept
read_spef $::env(PORT_SPEF)

proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

# The chip drives every pin of the block itself, so each figure starts at the pin's single load, after the budget driver's delay. The flow puts a buffer at each port, which the pin abuts.
# An unread input (two address bits, four write data bits) drives nothing and has no figure.
proc port_load {pin} {
  set loads {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    lappend loads [[$edges next] to_pin]
  }
  $edges finish
  if {[llength $loads] > 1} {
    error "[get_full_name $pin] drives [llength $loads] pins, not one buffer"
  }
  return $loads
}

# arrival of a transition at a pin, for one clock and its source edge, latest (max) or earliest (min)
proc arrival_at {pin transition side clock source_edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> tag_clock mark]} continue
    if {$tag_clock ne $clock || $mark ne $source_edge} continue
    set time [$path arrival]
    if {$found eq {} || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq {}} {
    error "no $side arrival of $clock $source_edge at [get_full_name $pin] ($transition)"
  }
  return $found
}

# a clock's arrival at the block's clock pin, relative to its edge
proc clock_pin_arrival {clock source_edge side} {
  set clock_object [sta::find_clock $clock]
  set transition [dict get {^ rise v fall} $source_edge]
  set edge_time [$clock_object time $transition]
  set port [get_ports [get_full_name [lindex [$clock_object sources] 0]]]
  expr {[arrival_at [port_load [sta::get_port_pin $port]] $transition $side $clock $source_edge] - $edge_time}
}

set out [open $::env(PORT_OUT) w]
set sdc_loads {}
puts $out [join {port clock clock_edge check edge figure_ps data_ps insertion_ps margin_ps clock_pin_ps load_ff point endpoint} \t]
set bounded {}

# inputs
# setup = data + margin - insertion, hold = insertion + margin - data, with the data delay from the pin and the capture insertion from the clock pin, both as sign-off's derates give them. The worst endpoint of each clock is kept.
foreach port [all_inputs] {
  if {[sta::is_clock [sta::get_port_pin $port]]} continue
  set name [get_full_name $port]
  set load [port_load [sta::get_port_pin $port]]
  if {$load eq {}} continue
  foreach {side check} {max setup min hold} {
    foreach edge {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_path_delay]} {
          dict set bounded $name 1
          continue
        }
        set clock_edge [$end target_clk_edge]
        if {$clock_edge eq "NULL" || [$end is_unconstrained]} continue
        set role [$end check_role]
        if {[dict get {setup setup "clock gating setup" setup recovery setup hold hold "clock gating hold" hold removal hold} $role] ne $check} {
          error "$name: a $side path ends in a $role check"
        }
        set clock [get_name [$clock_edge clock]]
        set mark [$clock_edge transition]
        set start_tag [[[$end path] start_path] tag]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} $start_tag -> launch_clock launch_mark]} {
          error "$name: unreadable tag $start_tag"
        }
        set data [expr {[$end data_arrival_time] - [arrival_at $load $edge $side $launch_clock $launch_mark]}]
        # The capture clock is early against setup and late against hold.
        set clock_pin [clock_pin_arrival $clock $mark [dict get {max min min max} $side]]
        set insertion [expr {[$end target_clk_delay] - $clock_pin}]
        set margin [$end margin]
        if {$check eq "setup"} {
          set figure [expr {$data + $margin - $insertion}]
        } else {
          set figure [expr {$insertion + $margin - $data}]
        }
        set key [list $clock [dict get {^ rising v falling} $mark]]
        if {![dict exists $worst $key] || $figure > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $figure $data $insertion $margin $clock_pin [get_full_name [$end pin]]]
        }
      }
      dict for {key values} $worst {
        lassign $values figure data insertion margin clock_pin endpoint
        puts $out [join [list $name {*}$key $check $edge [ps $figure] [ps $data] [ps $insertion] [ps $margin] [ps $clock_pin] - - $endpoint] \t]
      }
    }
  }
}

# clock insertion
# The earliest and the latest arrival at the registers' clock pins, macros among them, from the clock pin, for each edge at the pin.
# Clock gates are no sinks of the tree.
set sinks [lmap pin [sta::all_registers -clock_pins] { if {[string match ICG* [get_name [[$pin instance] cell]]]} continue; set pin }]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set port [get_full_name [lindex [$clock_object sources] 0]]
  foreach {mark edge} {^ rise v fall} {
    foreach {side check} {max max_clock_tree min min_clock_tree} {
      set worst {}
      foreach pin $sinks {
        foreach transition {rise fall} {
          if {[catch {arrival_at $pin $transition $side $clock $mark} time]} continue
          set time [expr {$time - [$clock_object time $edge]}]
          if {$worst eq {} || ($side eq "max" ? $time > [lindex $worst 0] : $time < [lindex $worst 0])} {
            set worst [list $time [get_full_name $pin]]
          }
        }
      }
      if {$worst eq {}} {
        error "$clock reaches no register clock pin"
      }
      lassign $worst time sink
      set clock_pin [clock_pin_arrival $clock $mark $side]
      puts $out [join [list $port $clock - $check $edge [ps [expr {$time - $clock_pin}]] - [ps [expr {$time - $clock_pin}]] - [ps $clock_pin] - - $sink] \t]
    }
  }
}
# load points of the view's clock-to-output tables
# Each output is timed at the SDC's load and at every point of the view's tables that lies above the pin's own capacitance, so that each point can be held to sign-off.
proc view_points {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {lu_table_template\(\w+\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $text -> index]} {
    error "$path has no load template"
  }
  set points [lmap value [split [string map {" " ""} $index] ,] { expr {double($value)} }]
  set own {}
  foreach {- name body} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([-0-9.]+);} $text] {
    dict set own $name $body
  }
  list $points $own
}

# outputs
# The latest and the earliest arrival after the launching edge at the clock pin.
lassign [view_points $::env(PORT_VIEW)] table_points own_capacitance
foreach port [all_outputs] {
  dict set sdc_loads [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
}
set point_count [llength $table_points]
# A new load reaches the delay calculator only with the parasitics read again, so all outputs take one point at a time.
for {set point -1} {$point < $point_count} {incr point} {
  set timed {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $own_capacitance $name]} {
      error "the view has no output pin $name"
    }
    set load [dict get $sdc_loads $name]
    if {$point >= 0} {
      set load [expr {[lindex $table_points $point] - [dict get $own_capacitance $name]}]
      if {$load < 0} continue
      set_load $load $port
    }
    dict set timed $name $load
  }
  if {$point >= 0} {
    read_spef $::env(PORT_SPEF)
  }
  dict for {name load} $timed {
    set port [get_ports $name]
    foreach {side check} {max clock_to_output min min_clock_to_output} {
      foreach edge {rise fall} {
        set worst {}
        foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 100 -endpoint_path_count 100] {
          if {[$end is_path_delay]} {
            dict set bounded $name 1
            continue
          }
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src} [[$end path] tag] -> clock mark]} continue
          set launch [[sta::find_clock $clock] time [dict get {^ rise v fall} $mark]]
          set clock_pin [clock_pin_arrival $clock $mark $side]
          set figure [expr {[$end data_arrival_time] - $launch - $clock_pin}]
          set key [list $clock [dict get {^ rising v falling} $mark]]
          if {![dict exists $worst $key] || ($side eq "max" ? $figure > [lindex [dict get $worst $key] 0] : $figure < [lindex [dict get $worst $key] 0])} {
            dict set worst $key [list $figure $clock_pin [get_full_name [[[$end path] start_path] pin]]]
          }
        }
        dict for {key values} $worst {
          lassign $values figure clock_pin start
          puts $out [join [list $name {*}$key $check $edge [ps $figure] - - - [ps $clock_pin] [format %.4f $load] [expr {$point < 0 ? "budget" : $point}] $start] \t]
        }
      }
    }
  }
}
close $out

# Ports whose paths are only bounded by set_max_delay (the resets and the crossings in func) get no clocked figure.
puts "bounded by set_max_delay only: [join [dict keys $bounded] { }]"
