# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array breaks the cut spacing rule between M6 and M7 straps
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# the default V8 array fails the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# snapshot RAMs
# They draw 16 of the 23.2 mW of macro power, so their M4 rails get M5 straps at half the core pitch.
define_pdn_grid -name snapshot_rams -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid snapshot_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid snapshot_rams -layers {M4 M5}
add_pdn_connect -grid snapshot_rams -layers {M5 M6}

# coefficient RAMs
# Each draws its clock pin's power in 6 um of height, the densest load on the die, so its M4 rails get M5 straps at a quarter of the core pitch and twice as many cuts.
define_pdn_grid -name coef_rams -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid coef_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid coef_rams -layers {M4 M5}
add_pdn_connect -grid coef_rams -layers {M5 M6}

# other RAMs
# The delay RAMs get the same straps as the snapshot RAMs.
define_pdn_grid -name rams -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
