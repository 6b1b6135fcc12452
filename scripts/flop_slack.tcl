source [file dirname [info script]]/handoff_libs.tcl

# worst setup and hold at one corner and mode into and out of the named flops
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

set status [catch {
  set corner $::env(FLOP_CORNER)
  foreach name {FLOP_ODB FLOP_SDC FLOP_SPEF} {
    if {![file readable $::env($name)]} {
      error "$name: no file at $::env($name)"
    }
  }
  read_handoff_libs $corner
  read_db $::env(FLOP_ODB)
  read_spef $::env(FLOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLOP_SDC)
  read_spef $::env(FLOP_SPEF)

  foreach flop $::env(FLOP_NAMES) {
    set inst [get_cells $flop]
    if {$inst eq {}} {
      error "no instance $flop"
    }
    foreach {side check} {max setup min hold} {
      foreach {direction pins} [list into [get_pins $flop/D] from [get_pins $flop/CLK]] {
        set ends [sta::find_timing_paths -[expr {$direction eq "into" ? "to" : "from"}] $pins -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
        if {$ends eq {}} {
          error "$flop $check $direction: no timed path"
        }
        set worst [lindex $ends 0]
        foreach end $ends {
          if {[$end slack] < [$worst slack]} {
            set worst $end
          }
        }
        puts [format "%s %s %s %s: worst slack %s ps at %s" [string toupper $corner] $check $direction $flop [ps [$worst slack]] [get_full_name [$worst pin]]]
      }
    }
  }
} message]

if {$status} {
  puts "FAIL flop slack: $message"
  exit 1
}
