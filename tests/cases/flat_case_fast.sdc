# Flat timing case: a 60 ps clock that the paths between the partitions miss
create_clock -name clk -period 60 [get_ports clk]
set_input_delay -clock clk 10 [get_ports data_in]
set_output_delay -clock clk 10 [get_ports data_out]
