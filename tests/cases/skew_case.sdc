# Port skew case: the bank's clock with its input and output delays
create_clock -name clk -period 1176 [get_ports clk]
set_input_delay -clock clk 500 [get_ports data_in]
set_output_delay -clock clk 500 [get_ports data_out]
