set latency_limit [expr {[info exists ::env(LATENCY_LIMIT_PS)] ? $::env(LATENCY_LIMIT_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(PORT_SKEW_LIMIT_PS)] ? $::env(PORT_SKEW_LIMIT_PS) : 30.0}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# slow corner only
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_SS_*.lib*]
foreach ram {fakeram7_64x28 fakeregfile_128x64 fakeram_256x64} {
  lappend libs $lib_dir/$ram.lib
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# parasitics
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set source "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "estimated from placement"
}
puts "clock report on $::env(CLOCK_ODB) at SS, parasitics $source, limits $latency_limit ps insertion and $skew_limit ps port skew"

proc latency {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return ""
  }
  return [expr {$arrival * 1.0}]
}

# registers on port paths
set port_names {}
foreach pin [concat \
    [get_fanout -endpoints_only -from [get_ports {in_* apb_p*} -filter "direction == input"]] \
    [get_fanin -startpoints_only -to [get_ports {out_* apb_p*} -filter "direction == output"]]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne ""} {
    dict set port_names [get_full_name $cell] 1
  }
}

# RAM clock pins
set ram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend ram_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

set clocked_spares {}
foreach clock {dsp_clk apb_clk} {
  set pins [all_registers -clock_pins -clock [get_clocks $clock]]
  if {$clock eq "dsp_clk"} {
    set pins [concat $pins $ram_pins]
  }
  set values {}
  set worst ""
  set missing 0
  foreach pin $pins {
    set value [latency $pin]
    if {$value eq ""} {
      incr missing
      continue
    }
    lappend values $value
    if {$worst eq "" || $value > [lindex $worst 1]} {
      set worst [list [get_full_name $pin] $value]
    }
  }
  if {$values eq {}} {
    fail "$clock: no register clock pin has an arrival"
    continue
  }
  if {$missing > 0} {
    fail "$clock: $missing register clock pins have no arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%s: %d clock pins, insertion %.1f to %.1f ps, mean %.1f, worst at %s" \
    $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean {*}[lindex $worst 0]]
  if {[lindex $worst 1] > $latency_limit} {
    fail [format "%s: insertion %.1f ps at %s over %.1f ps" $clock [lindex $worst 1] [lindex $worst 0] $latency_limit]
  }
  foreach pin $ram_pins {
    if {$clock ne "dsp_clk"} break
    set value [latency $pin]
    if {$value ne ""} {
      puts [format "  RAM %s %.1f ps" [get_full_name $pin] $value]
    }
  }

  # spare flops that a metal change put on this clock
  foreach pin $pins {
    set flop [get_full_name [get_cells -of_objects $pin]]
    if {![string match spare_*_flop $flop]} continue
    dict set clocked_spares $flop $clock
    set value [latency $pin]
    if {$value eq ""} continue
    puts [format "  spare flop %s %.1f ps" [get_full_name $pin] $value]
    if {$value > $latency_limit} {
      fail [format "%s: spare flop %s insertion %.1f ps over %.1f ps" $clock [get_full_name $pin] $value $latency_limit]
    }
  }

  # port registers against the mean
  set port_values {}
  set far ""
  foreach pin $pins {
    if {![dict exists $port_names [get_full_name [get_cells -of_objects $pin]]]} continue
    set value [latency $pin]
    if {$value eq ""} continue
    lappend port_values $value
    if {$far eq "" || abs($value - $mean) > abs([lindex $far 1] - $mean)} {
      set far [list [get_full_name $pin] $value]
    }
  }
  if {$port_values eq {}} {
    fail "$clock: no port registers found"
    continue
  }
  set low [tcl::mathfunc::min {*}$port_values]
  set high [tcl::mathfunc::max {*}$port_values]
  set deviation [expr {abs([lindex $far 1] - $mean)}]
  puts [format "%s: %d port registers, %.1f to %.1f ps, spread %.1f ps, furthest from the mean %.1f ps at %s" \
    $clock [llength $port_values] $low $high [expr {$high - $low}] $deviation [lindex $far 0]]
  if {$deviation > $skew_limit} {
    fail [format "%s: port register %s is %.1f ps from the mean, over %.1f ps" $clock [lindex $far 0] $deviation $skew_limit]
  }
}

# A spare flop with its clock pin off the cluster's tie must be on one of the clocks.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/CLK is open"
  } elseif {![string match spare_*_tie_* [$net getName]] && ![dict exists $clocked_spares [$inst getName]]} {
    fail "[$inst getName]/CLK is on [$net getName], which carries neither clock"
  }
}
puts "spare flops: [dict size $clocked_spares] on a clock"

if {$failures > 0} {
  puts "clock report: $failures failures"
  exit 1
}
puts "clock report: insertion and port skew within limits"
