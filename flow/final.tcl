# Final database, DEF, netlist and parasitics

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source $flow_dir/libraries.tcl
source $flow_dir/settings/$level.tcl
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)]} {
  source $::env(FLOW_SETTINGS_OVERRIDE)
}
read_db $out/$::env(FLOW_FINAL_SOURCE).odb
set block [ord::get_db_block]
global_connect
set cells_legal 1
source $flow_dir/checks/supply.tcl

# Results
# The DEF is written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
report_design_area

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
