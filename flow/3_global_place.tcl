# Global placement, scan stitching and the checks that gate the flow

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source $flow_dir/libraries.tcl
source $flow_dir/settings/$level.tcl
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)]} {
  source $::env(FLOW_SETTINGS_OVERRIDE)
}
read_db $out/2_power.odb
set block [ord::get_db_block]
source $flow_dir/sdc_read.tcl
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement, for the scan order
global_placement -density $place_density

source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl
global_connect

global_placement -timing_driven -incremental -density $place_density

# Constraint check
# Every register clocked, no loop, and every endpoint with a setup check,
# which the stitched scan ports must meet too. An endpoint whose hold check
# the SDC removes on purpose (an asynchronous reset under set_max_delay)
# still has its setup check and passes.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $out/3_check_setup.rpt
set report [open $out/3_check_setup.rpt]
set findings {}
set heading ""
foreach line [split [read $report] "\n"] {
  if {[string match Warning:* $line]} {
    set heading $line
    if {![string match *unconstrained* $line]} {
      lappend findings $line
    }
  } elseif {[string trim $line] ne "" && [string match *unconstrained* $heading]} {
    set name [string trim $line]
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
      set endpoint [get_ports -quiet $name]
    }
    if {![llength $endpoint] || [get_property [lindex $endpoint 0] slack_max] eq "INF"} {
      lappend findings "unconstrained endpoint $name"
    }
  }
}
close $report
if {[llength $findings]} {
  puts [join $findings "\n"]
  error "check_setup reports [llength $findings] unconstrained or unclocked items"
}

set cells_legal 0
source $flow_dir/checks/supply.tcl
write_db $out/3_global_place.odb
write_def $out/3_global_place.def
write_verilog $out/3_global_place.v
