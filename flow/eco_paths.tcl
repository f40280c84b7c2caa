# Slack through the pins that a metal-only change touched, at one corner

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set layout $::env(FLOW_ECO_LAYOUT)
source $flow_dir/libraries.tcl
read_db $layout/final.odb
set ::clock_tree_built 1
source $flow_dir/sdc_read.tcl
set_propagated_clock [all_clocks]
read_spef $layout/final.spef

set stream [open $::env(FLOW_ECO_PINS)]
set names [lsort -unique [split [string trim [read $stream]] "\n"]]
close $stream
set report [open $::env(FLOW_ECO_REPORT) w]
foreach name $names {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "eco paths: no pin $name in $layout"
  }
  puts $report [format "%-48s %-3s %-6s setup %8.1f hold %8.1f" $name $corner $::env(FLOW_ECO_SIDE) \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $report
