# The source SDC is read on the database and the delivered one on the netlist alone, both with SS and FF loaded as when the delivered file was written.
source [file dirname [info script]]/handoff_libs.tcl

read_handoff_libs {ss ff}
if {[info exists ::env(HANDOFF_NETLIST)]} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design ibadan_cfr
} else {
  read_db $::env(HANDOFF_ODB)
}
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
report_parasitic_annotation

set out [open $::env(HANDOFF_OUT) w]
puts $out "port\tcorner\tsetup_ps\thold_ps"
foreach port [concat [all_inputs] [all_outputs]] {
  if {[sta::is_clock [sta::get_port_pin $port]]} continue
  set key [expr {[sta::port_direction $port] eq "input" ? "-from" : "-to"}]
  foreach corner {ss ff} {
    set slacks {}
    foreach side {max min} {
      set worst -
      foreach end [sta::find_timing_paths $key $port -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "-" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks [expr {$worst eq "-" ? "-" : [format %.3f $worst]}]
    }
    puts $out [join [list [get_full_name $port] $corner {*}$slacks] \t]
  }
}
close $out
