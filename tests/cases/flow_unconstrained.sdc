# Bank clock and port delays with the response channel left without any
create_clock -name clk -period 1176 [get_ports clk]
set_input_delay 588 -clock clk [all_inputs]
set_output_delay 588 -clock clk [get_ports {req_ready r_ready ar_valid ar_line ar_half aw_valid aw_line}]
set_output_delay 588 -clock clk [get_ports {w_valid w_data w_last b_ready ctl_init_done evt_* scan_out}]
