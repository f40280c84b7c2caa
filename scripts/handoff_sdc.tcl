# Constraints of one level and mode with every value resolved, for the hand-off

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
set out_file $::env(HANDOFF_SDC)
source $flow_dir/libraries.tcl
read_db $::env(FLOW_OUT)/final.odb

# The port budgets follow the tree, so the constraints are read as after the
# clock tree and written back with each delay as a number.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out_file
