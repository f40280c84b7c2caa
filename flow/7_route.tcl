# Detailed route and the antenna check

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source $flow_dir/libraries.tcl
source $flow_dir/settings/$level.tcl
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)]} {
  source $::env(FLOW_SETTINGS_OVERRIDE)
}
read_db $out/6_global_route.odb
read_guides $out/6_global_route.guide
set block [ord::get_db_block]
set ::clock_tree_built 1
source $flow_dir/sdc_read.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/7_route_drc.rpt -verbose 1

# Checks
# Antenna rules come from the technology LEF, and the router has no rule
# left to break when its report is empty.
set antenna_violations [check_antennas -report_file $out/7_antenna.rpt]
puts "route: $antenna_violations antenna violations"

write_db $out/7_route.odb
