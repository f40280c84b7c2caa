# Port budget case: 20% outside on data_in, less than its path takes
set period 500.0
create_clock -name clk -period $period [get_ports clk]

proc budget {direction share ports} {
  global period
  set_${direction}_delay -clock clk -max [expr {$share * $period}] $ports
  set_${direction}_delay -clock clk -min 0 $ports
}

budget input 0.20 [get_ports data_in]
budget output 0.40 [get_ports data_out]
