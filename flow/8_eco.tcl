# Timing ECO on the routed database, from extracted parasitics

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source $flow_dir/libraries.tcl
source $flow_dir/settings/$level.tcl
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)]} {
  source $::env(FLOW_SETTINGS_OVERRIDE)
}
read_db $out/7_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $flow_dir/sdc_read.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extracted timing of the route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_eco.spef
read_spef $out/8_eco.spef
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $out/8_eco_hold_before.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -digits 1 > $out/8_eco_setup_before.rpt
puts "eco: before, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Repair
# Fill comes out first, so that new and resized cells find room, and goes
# back in once they are legal.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $out/8_check_placement.rpt
set cells_legal 1
source $flow_dir/checks/supply.tcl

# Route the edits
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/8_eco_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $out/8_antenna.rpt]
puts "eco: $antenna_violations antenna violations"

write_db $out/8_eco.odb
