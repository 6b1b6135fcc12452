# One corner a session, as sign-off times it.
source [file dirname [info script]]/handoff_libs.tcl

read_handoff_libs $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# sign-off's constraints, less the port drivers that the chip replaces
set ::clock_tree_built 1
set ::handoff_view 1
read_sdc $::env(HANDOFF_SDC)
# read again, as sign-off does, so that no net model of the budgets' timing pass is kept
read_spef $::env(HANDOFF_SPEF)

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

set out [open $::env(HANDOFF_OUT) w]
puts $out "port\tclock\tcheck\tfigure_ps\tspan_ps\tload_ff"

# inputs
# Each margin is formed as write_timing_model forms it, from the data delay after the port and the capture clock's insertion, and the worst over the endpoints is kept. The span (insertion plus data delay) sizes the tolerance.
foreach port [all_inputs] {
  if {[sta::is_clock [sta::get_port_pin $port]]} continue
  foreach {side check} {max setup min hold} {
    set worst {}
    foreach end [sta::find_timing_paths -from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set edge [$end target_clk_edge]
      if {$edge eq "NULL"} continue
      set clock [get_name [$edge clock]]
      set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set insertion [$end target_clk_delay]
      if {$check eq "setup"} {
        set figure [expr {$data - $insertion + [$end margin]}]
      } else {
        set figure [expr {$insertion - $data + [$end margin]}]
      }
      if {![dict exists $worst $clock] || $figure > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $figure [expr {$data + $insertion}]]
      }
    }
    dict for {clock values} $worst {
      lassign $values figure span
      puts $out [join [list [get_full_name $port] $clock $check [ps $figure] [ps $span] -] \t]
    }
  }
}

# outputs
# The latest and the earliest arrival after the launching edge, at the SDC's load.
foreach port [all_outputs] {
  set load [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
  foreach {side check later} {max clock_to_output 1 min min_clock_to_output -1} {
    set worst {}
    foreach end [sta::find_timing_paths -to $port -path_delay $side -group_path_count 100 -endpoint_path_count 100] {
      if {![regexp { (\S+) ([v^]) clk_src} [[$end path] tag] -> clock mark]} continue
      set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set figure [expr {[$end data_arrival_time] - $launch}]
      if {![dict exists $worst $clock] || $later * ($figure - [dict get $worst $clock]) > 0} {
        dict set worst $clock $figure
      }
    }
    dict for {clock figure} $worst {
      puts $out [join [list [get_full_name $port] $clock $check [ps $figure] [ps $figure] $load] \t]
    }
  }
}
close $out
