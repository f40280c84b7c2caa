# Timing ECO on the routed database, one corner a session

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set step $::env(FLOW_ECO_STEP)
source $flow_dir/libraries.tcl
source $flow_dir/settings/$level.tcl
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)]} {
  source $::env(FLOW_SETTINGS_OVERRIDE)
}
read_db $out/$::env(FLOW_ECO_SOURCE).odb
set block [ord::get_db_block]
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extracted timing of the route
# Each step loads one corner, as sign-off does. With both corners in one
# session the port delays counted from a register that stands for the mean
# latency of neither, and port paths read 10 to 20 ps better in setup and
# worse in hold than at sign-off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_eco_$step.spef
read_spef $out/8_eco_$step.spef
# The constraints come after the parasitics, as at sign-off: each port budget
# counts from the register nearest the mean clock arrival, which is chosen
# when the constraints are read. Read before extraction, it was chosen on
# clock arrivals without wires, and at the top it stood 22 ps later at FF
# than the one that sign-off takes, so that 240 input ports met hold here and
# missed it there by up to 16 ps.
set ::clock_tree_built 1
source $flow_dir/sdc_read.tcl
set_propagated_clock [all_clocks]
puts "eco $step ($corner): before, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Repair
# Fill comes out first, so that new and resized cells find room, and goes
# back in once they are legal. The setup step at the slow corner removes no
# buffer, so that the hold buffers of the fast corner stay.
remove_fillers
global_route -start_incremental
# The second hold step only mends ends that the setup step left within 5 ps.
# A session of the fast corner alone can't see setup at the slow one, and
# with the full margin it once took 140 ps of the top's setup.
if {$step in {hold rehold}} {
  if {[llength $hold_cells]} {
    unset_dont_use $hold_cells
  }
  set margin [expr {$step eq "rehold" ? 5 : $eco_hold_margin}]
  source $flow_dir/port_buffers.tcl
  hold_port_buffers 1
  repair_timing -hold -hold_margin $margin {*}$hold_repair_options
  hold_port_buffers 0
  if {[llength $hold_cells]} {
    set_dont_use $hold_cells
  }
} else {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
}

# Slew and load
# Hold repair can leave a small cell driving a long net (a delay cell with a
# 77 um load reached 0.47 ns at SS), so the design rules are repaired after
# either step.
repair_design
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $out/8_eco_${step}_placement.rpt
set cells_legal 1
source $flow_dir/checks/supply.tcl

# Route the edits
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/8_eco_${step}_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $out/8_eco_${step}_antenna.rpt]
puts "eco $step: $antenna_violations antenna violations"

write_db $out/8_eco_$step.odb
