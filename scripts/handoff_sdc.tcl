# Constraints of one level, mode and corner with every value resolved, for the hand-off

source [file join [file dirname [file normalize [info script]]] kit_views.tcl]
set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set_thread_count 4

# Liberty of the corner
# The kit's clock gates have a condition on their falling arc under which no
# rising edge passes a gate that scan_en holds open. Sign-off reads the SEQ
# libraries without it, and so must we, or in shift the bank's port delays
# count from a register 5 ps off sign-off's mean at FF. The first session of
# the corner writes them; the hand-off starts with the folder empty.
file mkdir $work
foreach vt {RVT LVT SLVT} {
  set library asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {[file exists $work/$library]} {
    continue
  }
  set channel [open [readable $platform/lib/NLDM/$library]]
  set text [read $channel]
  close $channel
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set channel [open $work/$library w]
  puts -nonewline $channel $text
  close $channel
}
read_kit_liberty $platform $corner $work
foreach view $::env(HANDOFF_VIEWS) {
  read_liberty [readable ${view}_$corner.lib]
}

# Layout and parasitics of the sign-off run
read_db [readable $::env(HANDOFF_DB)]
read_spef [readable $::env(HANDOFF_SPEF)]

# The port delays count from the register nearest the mean clock arrival,
# chosen when the constraints are read, so the corner's parasitics are loaded
# first, as at sign-off. Chosen on arrivals without wires, the top's register
# stood 13 to 22 ps later at FF than sign-off's.
set ::clock_tree_built 1
read_sdc [readable $::env(HANDOFF_CONSTRAINTS)]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
