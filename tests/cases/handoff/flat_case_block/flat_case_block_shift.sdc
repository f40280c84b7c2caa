# Hand-off case: resolved constraints of mode shift under the name used before
# each corner had a file of its own
create_clock -name clk -period 10000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 4000 -clock [get_clocks {clk}] -reference_pin [get_pins {first/CLK}] [get_ports {data_in}]
set_output_delay 4000 -clock [get_clocks {clk}] -reference_pin [get_pins {first/CLK}] [get_ports {data_out}]
