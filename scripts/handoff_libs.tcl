# The platform's folder also holds a later SIMPLE_RVT_FF library, which a glob would read as a second copy of its cells, so the files are named by date as in the platform's corner lists.
proc read_handoff_libs {corners} {
  set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set code [dict get {ss SS ff FF} $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {L R SL} {
      foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty {*}$scope $dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_$date
      }
    }
    # the RAMs' single view serves every corner
    foreach ram {fakeram7_64x28 fakeregfile_128x64 fakeram_256x64} {
      read_liberty {*}$scope $dir/$ram.lib
    }
  }
}

# cell arcs from output ports, and no common period of the two clocks
suppress_msg 1212 1010
