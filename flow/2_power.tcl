# Power grid

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source $flow_dir/libraries.tcl
source $flow_dir/settings/$level.tcl
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)]} {
  source $::env(FLOW_SETTINGS_OVERRIDE)
}
read_db $out/1_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/power/$power_grid.tcl
pdngen
if {[file exists $flow_dir/power/${power_grid}_bumps.tcl]} {
  source $flow_dir/power/${power_grid}_bumps.tcl
}

set cells_legal 0
source $flow_dir/checks/supply.tcl
write_db $out/2_power.odb
write_def $out/2_power.def
