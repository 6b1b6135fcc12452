# Both corners are loaded, so that at_mean_arrival picks the register nearest the mean at SS and FF alike and one file serves every corner.
source [file dirname [info script]]/handoff_libs.tcl

read_handoff_libs {ss ff}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
