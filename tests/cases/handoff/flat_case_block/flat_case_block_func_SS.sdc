# Hand-off case: resolved constraints of mode func at SS
create_clock -name clk -period 500 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 100 -clock [get_clocks {clk}] -reference_pin [get_pins {first/CLK}] [get_ports {data_in}]
set_output_delay 100 -clock [get_clocks {clk}] -reference_pin [get_pins {first/CLK}] [get_ports {data_out}]
