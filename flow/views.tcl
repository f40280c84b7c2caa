# Views of a level: abstract LEF and a Liberty model of one corner

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source $flow_dir/libraries.tcl
read_db $out/final.odb

set ::clock_tree_built 1
source $flow_dir/sdc_read.tcl
set_propagated_clock [all_clocks]
read_spef $out/final.spef

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

# Mean clock latency of the registers, which the top balances its tree to
set latency [open $out/${level}_$corner.latency w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
