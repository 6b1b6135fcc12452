source /opt/signoff/sdc.tcl

# re-read after clock tree synthesis with this set to 1
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
# The tester drives both clock pins in phase at 10 ns, so paths between the two domains, the lockup latches among them, are timed as synchronous.
# The bridge's synchronisers and held registers keep no bound and no hold exclusion here, unlike func. A capture pulse reaches both domains on the same edge, so a hold miss across them would corrupt the captured state.
create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test inputs
# Shift bypasses the reset synchronisers from the pins, so the tester drives both resets as plain inputs.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free and timed by its port budget below, so that its tree to every SE pin and clock gate is checked against the shift edge and the capture edge that follow a change.

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set rams [get_lib_cells {*/fakeram7_64x28 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late 1.10 -cell_delay $rams

# dsp_clk ports and chains
set dsp_outside [at_mean_arrival dsp_clk]
set dsp_inputs [get_ports {dsp_rst_n in_b0_* in_b1_* scan_en scan_mode scan_in[*]}]
set_input_delay {*}$dsp_outside -max 5000 $dsp_inputs
set_input_delay {*}$dsp_outside -min 0 $dsp_inputs
set dsp_outputs [get_ports {out_b0_* out_b1_* scan_out[*]}]
set_output_delay {*}$dsp_outside -max 5000 $dsp_outputs
set_output_delay {*}$dsp_outside -min 0 $dsp_outputs

# apb_clk ports
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
