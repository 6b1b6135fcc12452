source [file dirname [info script]]/handoff_libs.tcl

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

set status [catch {
  set corner $::env(SCAN_EN_CORNER)
  if {$corner ni {ss ff}} {
    error "SCAN_EN_CORNER is '$corner', not ss or ff"
  }
  foreach name {SCAN_EN_ODB SCAN_EN_SDC SCAN_EN_SPEF} {
    if {![file readable $::env($name)]} {
      error "$name: no file at $::env($name)"
    }
  }

  read_handoff_libs $corner
  read_db $::env(SCAN_EN_ODB)
  read_spef $::env(SCAN_EN_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SCAN_EN_SDC)
  if {[info exists ::env(SCAN_EN_EXTRA_SDC)]} {
    read_sdc $::env(SCAN_EN_EXTRA_SDC)
  }
  # read again after the SDC, because the port budgets' timing pass leaves a reduced net model that a later load does not reach
  read_spef $::env(SCAN_EN_SPEF)
  puts "scan_en report on $::env(SCAN_EN_ODB) at [string toupper $corner], constraints $::env(SCAN_EN_SDC), parasitics $::env(SCAN_EN_SPEF)"

  # worst path from the port, each side
  set port [get_ports scan_en]
  foreach {side check} {max setup min hold} {
    set ends [sta::find_timing_paths -from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    if {$ends eq {}} {
      fail "scan_en $check: no timed path from scan_en"
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    # report_checks frees the path ends, so their figures are taken first
    set pin [$worst pin]
    set slack [$worst slack]
    set count [llength $ends]
    puts "scan_en $check: $count endpoints, worst slack [ps $slack] ps at [get_full_name $pin]"
    report_checks -from $port -to $pin -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
    if {$slack < 0} {
      fail "scan_en $check: slack [ps $slack] ps at [get_full_name $pin]"
    }
  }
} message]

if {$status} {
  fail "scan_en report: $message"
}
if {$failures > 0} {
  puts "scan_en report: $failures failures"
  exit 1
}
puts "scan_en report: setup and hold met in shift at [string toupper $corner]"
