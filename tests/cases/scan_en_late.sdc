# scan_en driven 9.8 ns after the clock edge in shift, nearly twice its 5.0 ns budget, so the scan_en report must fail on setup
set_input_delay {*}[at_mean_arrival dsp_clk] -max 9800 [get_ports scan_en]
