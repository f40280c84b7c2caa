# Global route, repair on routed estimates, fill, and the overflow gate

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source $flow_dir/libraries.tcl
source $flow_dir/settings/$level.tcl
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)]} {
  source $::env(FLOW_SETTINGS_OVERRIDE)
}
read_db $out/5_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $flow_dir/sdc_read.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/6_congestion.rpt -critical_nets_percentage 10

# Repair on the routed estimates
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
# Where the settings free the kit's delay cells, hold repair may use them.
# They give several times the delay of the smallest buffer in the same area,
# and nothing else may use them.
if {[llength $hold_cells]} {
  unset_dont_use $hold_cells
}
source $flow_dir/port_buffers.tcl
hold_port_buffers 1
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
hold_port_buffers 0
if {[llength $hold_cells]} {
  set_dont_use $hold_cells
}
repair_timing -setup -setup_margin $setup_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_congestion.rpt

# Fill and decap
# Every gap in the rows is filled before detailed routing, so that the
# router sees the fill and no wire has to move for it later. Taps stay.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $out/6_check_placement.rpt
set cells_legal 1
source $flow_dir/checks/supply.tcl

# Timing on the routed estimates
estimate_parasitics -global_routing
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/6_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $out/6_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_limits.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $out/6_global_route.odb
write_guides $out/6_global_route.guide
