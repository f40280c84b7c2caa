# Floorplan: outline, macros or blocks, pins, taps and the scan flop swap

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source $flow_dir/libraries.tcl
source $flow_dir/settings/$level.tcl
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)]} {
  source $::env(FLOW_SETTINGS_OVERRIDE)
}

read_verilog $::env(FLOW_NETLIST)
link_design $level

# Settings of the placer and router in use, which the database keeps
eval $linked_design_setup
source $flow_dir/sdc_read.tcl
set_dont_use $dont_use

# Outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

# Macros or blocks
if {[file exists $flow_dir/floorplan/$level.tcl]} {
  source $flow_dir/floorplan/$level.tcl
}
source $flow_dir/checks/macros.tcl

# Rows around macros and taps
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Pins
foreach {group patterns edge begin end} $pin_groups {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[get_ports $pattern]
  }
  set_io_pin_constraint -pin_names $ports -region $edge:$begin-$end
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Scan flops in place of plain ones
source $flow_dir/scan_swap.tcl
if {[file exists $flow_dir/floorplan/$level.regions.tcl]} {
  source $flow_dir/floorplan/$level.regions.tcl
}

report_design_area
write_db $out/1_floorplan.odb
