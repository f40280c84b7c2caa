# Flat timing case: a 500 ps clock that every path meets
create_clock -name clk -period 500 [get_ports clk]
set_input_delay -clock clk 100 [get_ports data_in]
set_output_delay -clock clk 100 [get_ports data_out]
