# Both corners are loaded, so that at_mean_arrival picks the register nearest the mean at SS and FF alike and one file serves every corner.
source [file dirname [info script]]/handoff_libs.tcl

read_handoff_libs {ss ff}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)

# derates of library cells
# write_sdc lists them in the order of the cells' addresses, which changes from run to run, so they are put back in the order in which the libraries were read, one round for each corner.
set rank {}
foreach library [get_libs *] {
  set name [get_full_name $library]
  if {![dict exists $rank $name]} {
    dict set rank $name [dict size $rank]
  }
}
set stream [open $::env(HANDOFF_OUT)]
set lines [split [read $stream] \n]
close $stream
set positions {}
set keyed {}
set seen {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {![regexp {^set_timing_derate .*\[get_lib_cells \{([^/]+)/} $line -> library]} continue
  if {![dict exists $rank $library]} {
    error "derate on $library, which is not a library read here"
  }
  dict incr seen $line
  lappend positions $index
  lappend keyed [list [format "%03d %03d %05d" [dict get $seen $line] [dict get $rank $library] $index] $line]
}
if {$positions ne {} && [lindex $positions end] - [lindex $positions 0] + 1 != [llength $positions]} {
  error "the derates of library cells are not one block in $::env(HANDOFF_OUT)"
}
set sorted [lmap entry [lsort -index 0 $keyed] {lindex $entry 1}]
if {$positions ne {}} {
  set lines [lreplace $lines [lindex $positions 0] [lindex $positions end] {*}$sorted]
}
set stream [open $::env(HANDOFF_OUT) w]
puts -nonewline $stream [join $lines \n]
close $stream
