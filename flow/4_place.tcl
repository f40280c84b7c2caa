# Placement repair, legal placement and placed timing at the slow corner

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source $flow_dir/libraries.tcl
source $flow_dir/settings/$level.tcl
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)]} {
  source $::env(FLOW_SETTINGS_OVERRIDE)
}
read_db $out/3_global_place.odb
set block [ord::get_db_block]
source $flow_dir/sdc_read.tcl
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every port that switches gets a buffer of its own
buffer_ports -inputs -outputs

# Port nets
# Timing repair once took a port's buffer out and drove the logic straight
# from the pin, so the nets between the pins and their buffers are kept. The
# buffers may still be resized. Clock ports are left to the tree builder.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
check_placement -verbose -report_file_name $out/4_check_placement.rpt
set cells_legal 1
source $flow_dir/checks/supply.tcl

# Timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $out/4_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/4_limits.rpt

# Summary
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set summary [open $out/4_place.summary w]
puts $summary "wns_ps [format %.1f [expr {min(0, [sta::worst_slack -max])}]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "worst_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "utilization_pct [format %.1f [expr {100 * [rsz::utilization]}]]"
puts $summary "cells $cells"
puts $summary "slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]"
close $summary
report_design_area

write_db $out/4_place.odb
write_def $out/4_place.def
