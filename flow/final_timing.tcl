# Timing of the final database at one corner, on its extracted parasitics

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source $flow_dir/libraries.tcl
read_db $out/final.odb
# Parasitics first, so that the port budgets count from the register that
# sign-off takes (see 8_eco.tcl)
read_spef $out/final.spef
set ::clock_tree_built 1
source $flow_dir/sdc_read.tcl
set_propagated_clock [all_clocks]

report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/final_${corner}_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $out/final_${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_${corner}_limits.rpt
report_clock_skew > $out/final_${corner}_clock_skew.rpt

set summary [open $out/final_$corner.summary w]
puts $summary "setup_${corner}_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_${corner}_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_${corner}_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "utilization_pct [format %.1f [expr {100 * [rsz::utilization]}]]"
close $summary
