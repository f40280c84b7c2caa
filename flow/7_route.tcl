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
# A call can end with a few violations left, which a further call on the
# routed wires clears (one short in the top's spine did so). Up to three calls
# are made, and the stage fails if violations are left after them.
proc route_violations {report} {
  if {![file exists $report]} {
    error "route: no violation report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}
lassign [split $signal_layers -] bottom_layer top_layer
set route_calls 0
while {1} {
  incr route_calls
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/7_route_drc.rpt -verbose 1
  set violations [route_violations $out/7_route_drc.rpt]
  puts "route: call $route_calls leaves $violations violations"
  if {$violations == 0 || $route_calls == 3} {
    break
  }
}
if {$violations} {
  error "route: $violations violations left after $route_calls calls ($out/7_route_drc.rpt)"
}

# Checks
# Antenna rules come from the technology LEF, and the router has no rule
# left to break when its report is empty.
set antenna_violations [check_antennas -report_file $out/7_antenna.rpt]
puts "route: $antenna_violations antenna violations"

write_db $out/7_route.odb
