source /opt/signoff/sdc.tcl

# re-read after clock tree synthesis with this set to 1
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
create_clock -name dsp_clk -period 1017.2 [get_ports dsp_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test inputs
# scan_mode is low in functional use, so the reset synchronisers are in the path and the pin bypass is not timed here.
set_case_analysis 0 [get_ports scan_mode]
# scan_en and scan_in are quasi-static: the chip holds them low outside test, and they change only between tester patterns, never between two functional clock edges. Holding them low keeps their apb_clk budget off the dsp_clk registers. The shift mode times the scan paths.
set_case_analysis 0 [get_ports scan_en]
# see scan_en above
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
# The hand-off timing views are written without the drivers, because write_timing_model would add the clock port's driver to every arc.
if {![info exists ::handoff_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set rams [get_lib_cells {*/fakeram7_64x28 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late 1.10 -cell_delay $rams

# dsp_clk sample ports
set dsp_outside [at_mean_arrival dsp_clk]
set sample_inputs [get_ports {in_b0_* in_b1_*}]
set_input_delay {*}$dsp_outside -max 430 $sample_inputs
set_input_delay {*}$dsp_outside -min 0 $sample_inputs
set sample_outputs [get_ports {out_b0_* out_b1_*}]
set_output_delay {*}$dsp_outside -max 490 $sample_outputs
set_output_delay {*}$dsp_outside -min 0 $sample_outputs

# apb_clk bus and test ports
set apb_outside [at_mean_arrival apb_clk]
set bus_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_en scan_mode scan_in[*]}]
set_input_delay {*}$apb_outside -max 5000 $bus_inputs
set_input_delay {*}$apb_outside -min 0 $bus_inputs
set bus_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]
set_output_delay {*}$apb_outside -max 5000 $bus_outputs
set_output_delay {*}$apb_outside -min 0 $bus_outputs

# resets
set reset_pins [get_ports {dsp_rst_n apb_rst_n}]
# Both resets are asynchronous and enter through their own two-flop synchronisers, so they get a bound instead of a clock.
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
# A synchroniser's first stage may see the reset edge in any cycle, so there is no hold check.
set_false_path -hold -from $reset_pins

# crossings
# The bridge's held address and write data reach dsp_clk registers that load only after the request has passed a two-flop synchroniser, so the bound of one dsp_clk period leaves the data settled long before it is used.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks dsp_clk]
# The held data is stable from before the request rises until the acknowledge falls, so a hold check across the clocks means nothing.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks dsp_clk]
# The held read data and the acknowledge reach apb_clk registers only through the acknowledge synchroniser, with the same bound for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks apb_clk]
# The read data is held until the request falls, so no hold check applies.
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks apb_clk]
