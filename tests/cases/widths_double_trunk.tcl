create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
add_pdn_stripe -grid core -layer M5 -width 0.096 -spacing 0.072 -pitch 5.4 -offset 0.3
