source [file dirname [info script]]/handoff_libs.tcl
package require json

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# classes, in the order a path is tested against them
set class_names {bridge ram input output loop tap2 taps3 other}
set required_classes {loop tap2 taps3 input output ram}
set loop_pattern {^g_branch\[\d+\]\.u_clip_loop\.(error_loop|error_tap2|error_taps|error_scale|loop9_level|loop9_clip)\[}
set tap2_pattern {^g_branch\[\d+\]\.u_clip_loop\.u_loop_filter\.response_[iq]\[}
set taps3_pattern {^g_branch\[\d+\]\.u_clip_loop\.u_loop_filter\.(products_sum|products_carry|partial_sums)\[}
set bridge_pattern {^(u_bridge|u_apb_regs)\.}

proc is_ram {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  string match {fake*} [get_property [$pin instance] ref_name]
}

proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  get_full_name [$pin instance]
}

proc path_class {end} {
  set start [get_property $end startpoint]
  set finish [$end pin]
  set launch [get_property $end startpoint_clock]
  set capture [$end target_clk]
  set clocks {}
  foreach clock [list $launch $capture] {
    if {$clock ni {NULL {}}} {
      lappend clocks [get_name $clock]
    }
  }
  set start_name [owner $start]
  set end_name [owner $finish]

  if {"apb_clk" in $clocks || [regexp $::bridge_pattern $start_name] || [regexp $::bridge_pattern $end_name]} {
    return bridge
  }
  if {[is_ram $start] || [is_ram $finish]} {
    return ram
  }
  if {[$start is_top_level_port] && [string match in_* $start_name]} {
    return input
  }
  if {[$finish is_top_level_port] && [string match out_* $end_name]} {
    return output
  }
  foreach class {loop tap2 taps3} {
    if {[regexp [set ::${class}_pattern] $end_name]} {
      return $class
    }
  }
  return other
}

proc report_text {end format} {
  sta::set_report_path_format $format
  sta::redirect_string_begin
  sta::report_path_ends [list $end]
  set text [sta::redirect_string_end]
  sta::set_report_path_format full
  return $text
}

proc location {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  set unit [$block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

# parts of one path in seconds, with its arcs
proc path_parts {end} {
  set points [get_property $end points]
  if {[llength $points] < 2} {
    error "[get_full_name [$end pin]]: path of [llength $points] points"
  }
  set cell 0.0
  set wire 0.0
  set levels 0
  set arcs {}
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set from [$previous pin]
    set to [$point pin]
    set delay [expr {[$point arrival] - [$previous arrival]}]
    if {![$from is_top_level_port] && ![$to is_top_level_port] && [$from instance] eq [$to instance]} {
      set kind cell
      set cell [expr {$cell + $delay}]
      incr levels
    } else {
      set kind wire
      set wire [expr {$wire + $delay}]
    }
    lappend arcs [list $kind $from $to $delay]
    set previous $point
  }

  # uncertainty and crpr are not methods of a path end, so they are read from its json report
  set report [json::json2dict [report_text $end json]]
  set checks [dict get $report checks]
  if {[llength $checks] != 1} {
    error "[get_full_name [$end pin]]: json report holds [llength $checks] paths"
  }
  set check [lindex $checks 0]
  set crpr [expr {[dict exists $check crpr] ? [dict get $check crpr] : 0.0}]

  set first [lindex $points 0]
  set capture [$end target_clk_delay]
  set margin [$end margin]
  set clock [get_property $end startpoint_clock]
  set launch_edge 0.0
  if {$clock ni {NULL {}}} {
    set launch_edge [lindex [$clock waveform] [expr {[dict get $check source_clock_edge] eq "fall"}]]
  }

  # start point: clock to output of a register or RAM, or the input delay of a port
  set external 0.0
  if {[[$first pin] is_top_level_port]} {
    # the input delay is not a method of a path end either, and the report's line is the one place that holds it
    set found [regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*input external delay$} [report_text $end full_clock_expanded] -> value]
    if {!$found} {
      error "[get_full_name [$end pin]]: no input external delay line in the report"
    }
    set external [sta::time_ui_sta $value]
    set launch [expr {[$first arrival] - $launch_edge - $external}]
  } else {
    if {$clock in {NULL {}} || ![$clock is_propagated]} {
      set launch [$end source_clk_latency]
    } else {
      # json rounds to four figures, so a clock arrival is good to 0.1 ps
      set clock_path [dict get $check source_clock_path]
      set launch [expr {[dict get [lindex $clock_path end] arrival] - $launch_edge}]
    }
    set start_delay [expr {[$first arrival] - $launch_edge - $launch}]
    set cell [expr {$cell + $start_delay}]
    set arcs [linsert $arcs 0 [list cell [$first pin] [$first pin] $start_delay]]
  }

  set uncertainty 0.0
  if {[$end is_output_delay]} {
    set external $margin
    set margin 0.0
  }
  if {![$end is_path_delay]} {
    set edge [expr {[$end data_required_time] + [$end margin] - $capture - $crpr}]
    set period [[$end target_clk] period]
    # every capture edge here lies on a whole period, so the remainder is the uncertainty
    set cycles [expr {round(($edge + 0.5 * $period) / $period)}]
    set uncertainty [expr {$cycles * $period - $edge}]
  }
  dict create cell $cell wire $wire levels $levels launch $launch capture $capture \
    uncertainty $uncertainty setup $margin crpr $crpr external $external arcs $arcs
}

proc vt_of {pin} {
  set master [get_property [$pin instance] ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return $vt
  }
  return {}
}

set status [catch {
  set corner [env_or CLASS_CORNER ss]
  foreach name {CLASS_ODB CLASS_SDC CLASS_OUT} {
    if {[env_or $name {}] eq {}} {
      error "$name is not set"
    }
  }
  foreach name {CLASS_ODB CLASS_SDC} {
    if {![file readable $::env($name)]} {
      error "$name: no file at $::env($name)"
    }
  }
  set spef [env_or CLASS_SPEF {}]
  if {$spef ne {} && ![file readable $spef]} {
    error "CLASS_SPEF: no file at $spef"
  }
  set out $::env(CLASS_OUT)
  file mkdir [file dirname $out]
  set paths_file [file rootname $out].paths.txt
  set arcs_file [file rootname $out].arcs.tsv

  read_handoff_libs $corner
  read_db $::env(CLASS_ODB)
  if {$spef ne {}} {
    read_spef $spef
    set ::clock_tree_built 1
  } else {
    # a database after the tree (CLASS_PROPAGATED=1) keeps its clock propagated on estimated wires
    set ::clock_tree_built [expr {[env_or CLASS_PROPAGATED 0] ? 1 : 0}]
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  }
  read_sdc $::env(CLASS_SDC)

  # clock period
  set period_ps [env_or CLASS_PERIOD_PS {}]
  if {$period_ps ne {}} {
    set sdc_before [file rootname $out].before.sdc
    set sdc_after [file rootname $out].after.sdc
    write_sdc -no_timestamp $sdc_before
    create_clock -name dsp_clk -period $period_ps -waveform [list 0 [expr {$period_ps / 2.0}]] [get_ports dsp_clk]
    write_sdc -no_timestamp $sdc_after

    # Redefining the clock must keep every other constraint on it, so the two written views may differ in the clock line alone.
    set lines_before [split [read [set channel [open $sdc_before]]] \n]
    close $channel
    set lines_after [split [read [set channel [open $sdc_after]]] \n]
    close $channel
    set changed {}
    foreach before $lines_before after $lines_after {
      if {$before ne $after && ![string match {create_clock -name dsp_clk *} $before]} {
        lappend changed "$before => $after"
      }
    }
    if {[llength $changed]} {
      error "redefining dsp_clk changed [llength $changed] constraint lines, first: [lindex $changed 0]"
    }
  }

  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  if {$spef ne {}} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }

  # classify
  set ends [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no setup path ends"
  }
  foreach class [concat $class_names all] {
    set count($class) 0
    set failing($class) 0
    set tns($class) 0.0
  }
  set seen {}
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set class [path_class $end]
    set pin [get_full_name [$end pin]]
    set slack [$end slack]

    # an endpoint in several path groups counts once in each class, with its worst slack
    if {[dict exists $seen $class $pin]} {
      set other [dict get $seen $class $pin]
      if {$slack >= [$other slack]} {
        continue
      }
      if {[$other slack] < 0} {
        incr failing($class) -1
        set tns($class) [expr {$tns($class) - [$other slack]}]
      }
      incr count($class) -1
    }
    dict set seen $class $pin $end
    incr count($class)
    if {$slack < 0} {
      incr failing($class)
      set tns($class) [expr {$tns($class) + $slack}]
    }
    if {![info exists worst($class)] || $slack < [$worst($class) slack]} {
      set worst($class) $end
    }
  }

  # design totals, one slack per endpoint
  set design {}
  dict for {class pins} $seen {
    dict for {pin end} $pins {
      if {![dict exists $design $pin] || [$end slack] < [[dict get $design $pin] slack]} {
        dict set design $pin $end
      }
    }
  }
  dict for {pin end} $design {
    incr count(all)
    if {[$end slack] < 0} {
      incr failing(all)
      set tns(all) [expr {$tns(all) + [$end slack]}]
    }
    if {![info exists worst(all)] || [$end slack] < [$worst(all) slack]} {
      set worst(all) $end
    }
  }

  foreach class $required_classes {
    if {!$count($class)} {
      error "class $class has no endpoints"
    }
  }

  # cells on failing paths by threshold voltage
  foreach class $class_names {
    set vt_count($class) [dict create SL 0 L 0 R 0]
  }
  set vt_count(all) [dict create SL 0 L 0 R 0]
  set counted_all {}
  foreach class $class_names {
    if {![dict exists $seen $class]} {
      continue
    }
    set counted {}
    dict for {pin end} [dict get $seen $class] {
      if {[$end slack] >= 0} {
        continue
      }
      foreach point [get_property $end points] {
        set point_pin [$point pin]
        if {[$point_pin is_top_level_port]} {
          continue
        }
        set instance [get_full_name [$point_pin instance]]
        set vt [vt_of $point_pin]
        if {$vt eq {}} {
          continue
        }
        if {![dict exists $counted $instance]} {
          dict set counted $instance 1
          dict incr vt_count($class) $vt
        }
        if {![dict exists $counted_all $instance]} {
          dict set counted_all $instance 1
          dict incr vt_count(all) $vt
        }
      }
    }
  }

  # table and worst paths
  # written under a temporary name, so a run that fails leaves no table behind
  file delete $out
  set table [open $out.part w]
  set paths [open $paths_file w]
  set arcs_out [open $arcs_file w]
  puts $table [join {class endpoints failing wns_ps tns_ps startpoint endpoint data_ps cell_ps wire_ps levels launch_latency_ps capture_latency_ps uncertainty_ps crpr_ps setup_ps external_ps failing_cells not_slvt_cells slvt lvt rvt} \t]
  puts $arcs_out [join {class rank slack_ps endpoint kind from to master delay_ps from_x from_y to_x to_y distance_um} \t]
  foreach class [concat $class_names all] {
    set slvt [dict get $vt_count($class) SL]
    set lvt [dict get $vt_count($class) L]
    set rvt [dict get $vt_count($class) R]
    set vt_fields [list [expr {$slvt + $lvt + $rvt}] [expr {$lvt + $rvt}] $slvt $lvt $rvt]
    if {!$count($class)} {
      puts $table [join [concat [list $class 0 0 - - - - - - - - - - - - - -] $vt_fields] \t]
      continue
    }
    set end $worst($class)
    set parts [path_parts $end]
    set data [expr {[dict get $parts cell] + [dict get $parts wire]}]
    puts $table [join [concat [list $class $count($class) $failing($class) [ps [$end slack]] [ps $tns($class)] \
      [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]] [ps $data] \
      [ps [dict get $parts cell]] [ps [dict get $parts wire]] [dict get $parts levels] \
      [ps [dict get $parts launch]] [ps [dict get $parts capture]] [ps [dict get $parts uncertainty]] \
      [ps [dict get $parts crpr]] [ps [dict get $parts setup]] [ps [dict get $parts external]]] $vt_fields] \t]
    if {$class ne "all"} {
      puts $paths "class $class"
      puts $paths [report_text $end full_clock_expanded]
    }
  }

  # five worst distinct endpoints of the loop and filter classes, arc by arc
  foreach class {loop tap2 taps3} {
    set ranked [lsort -real -index 1 [lmap {pin end} [dict get $seen $class] { list $end [$end slack] }]]
    set rank 0
    foreach item [lrange $ranked 0 4] {
      set end [lindex $item 0]
      incr rank
      foreach arc [dict get [path_parts $end] arcs] {
        lassign $arc kind from to delay
        lassign [location $from] from_x from_y
        lassign [location $to] to_x to_y
        set master [expr {[$to is_top_level_port] ? "port" : [get_property [$to instance] ref_name]}]
        puts $arcs_out [join [list $class $rank [ps [$end slack]] [get_full_name [$end pin]] $kind \
          [get_full_name $from] [get_full_name $to] $master [ps $delay] \
          [format %.3f $from_x] [format %.3f $from_y] [format %.3f $to_x] [format %.3f $to_y] \
          [format %.3f [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]] \t]
      }
    }
  }
  close $table
  close $paths
  close $arcs_out
  file rename -force $out.part $out
  puts [format "path classes: %d endpoints, worst %s ps, total %s ps, written to %s" \
    $count(all) [ps [$worst(all) slack]] [ps $tns(all)] $out]
} message]

if {$status} {
  puts "FAIL path classes: $message"
  exit 1
}
