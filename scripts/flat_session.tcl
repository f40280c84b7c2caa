# The flat top in one session, for flat timing and the port budget table

set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set top $::env(FLAT_TOP)
set partitions $::env(FLAT_PARTITIONS)
set out $::env(FLAT_OUT)
set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 1}]
file mkdir $out

source [file join [file dirname [info script]] kit_views.tcl]

# Technology and cells
read_kit_lefs $platform

# Liberty of one corner
# The partitions' own views are never read, so every partition links to its
# netlist and its paths are timed cell by cell.
read_kit_liberty $platform $corner

# Netlists
read_verilog [readable $::env(FLAT_NETLIST_$top)]
foreach partition $partitions {
  read_verilog [readable $::env(FLAT_NETLIST_$partition)]
}
link_design -hier $top

# Parasitics
# The linker gives each further copy of a partition a module of its own
# (vmu_bank_u_bank1), and every copy reads the same file under its own path.
read_spef [readable $::env(FLAT_SPEF_$top)]
set copies {}
set copies_of {}
foreach instance [get_cells -quiet -filter "is_hierarchical == 1" *] {
  set name [get_full_name $instance]
  set module [get_property $instance ref_name]
  set partition ""
  foreach candidate $partitions {
    if {$module eq $candidate || $module eq "${candidate}_$name"} {
      set partition $candidate
    }
  }
  if {$partition eq ""} {
    error "$name is of $module, which is no partition"
  }
  read_spef -path $name [readable $::env(FLAT_SPEF_$partition)]
  lappend copies $name
  dict lappend copies_of $partition $name
}
foreach partition $partitions {
  if {![dict exists $copies_of $partition]} {
    error "$top has no instance of $partition"
  }
}

# Constraints
set ::clock_tree_built 1
read_sdc [readable $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]
# The SRAMs have typical views only. Their own partitions' constraints take
# 10% each way on them, and the top's constraints never see them, so the
# same derate is set here.
set sram_cells [get_lib_cells [lmap macro $kit_srams { string cat */ $macro }]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
