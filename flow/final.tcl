# Final database, DEF and netlist, then timing on extracted parasitics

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

# Timing on extracted parasitics at each corner
set ::clock_tree_built 1
source $flow_dir/sdc_read.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/8_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $out/8_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/8_limits.rpt
report_clock_skew > $out/8_clock_skew.rpt

set summary [open $out/final.summary w]
puts $summary "setup_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "utilization_pct [format %.1f [expr {100 * [rsz::utilization]}]]"
close $summary
report_design_area
