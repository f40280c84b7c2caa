# Constraints of one level, mode and corner with every value resolved, for the hand-off

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/libraries.tcl
read_db $::env(FLOW_OUT)/final.odb
read_spef $::env(HANDOFF_SPEF)

# The port delays count from the register nearest the mean clock arrival,
# chosen when the constraints are read, so the corner's libraries and sign-off
# parasitics are loaded first, as at sign-off. Chosen on arrivals without
# wires, the top's register stood 22 ps later at FF than sign-off's.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
