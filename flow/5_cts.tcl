# Clock tree, then setup and hold repair at the slow and fast corners

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source $flow_dir/libraries.tcl
source $flow_dir/settings/$level.tcl
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)]} {
  source $::env(FLOW_SETTINGS_OVERRIDE)
}
read_db $out/4_place.odb
set block [ord::get_db_block]
source $flow_dir/sdc_read.tcl
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at the average of all layers. The tree is
# routed on the clock layers, whose upper half is far less resistive.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well
# before the flops around them. They are taken off the clock net here and
# hung on the nearest leaf of the register tree once it stands.
# Where a clock gate feeds the macro, the gate's clock pin is moved instead,
# and the gate itself drives the macro from the leaf.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set iterm [$inst findITerm clk]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set iterm [[$driver getInst] findITerm CLK]
  }
  lappend sram_clock_pins $iterm
  $iterm disconnect
}

# Tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none

# SRAMs onto the leaves
# Each macro's clock gate (or, for a macro without one, a buffer of its own)
# stands beside a leaf buffer of the register tree, fed from that leaf's
# input net or the net above it, so that the macro is clocked with the flops
# of that leaf. The leaf nearest to the pin is taken, but never two
# macros on one net. Five macro buffers on one net, each placed at its macro,
# once loaded that net with the wires to all five and made the flops on its
# other leaves 50 ps late at SS.
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# Only leaves that reach the clock port through tree buffers alone count. A
# leaf behind a clock gate would stop the macro clock with the gate.
proc ungated_leaf {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    if {![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  return [llength [$net getBTerms]]
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [ungated_leaf $net]} {
    dict set leaves $net [$driver getInst]
  }
}
# A clock gate takes about a buffer's delay more than the leaf buffer, so it
# is fed from the net above the leaf, which clocks the macro with the flops
# of the leaf or a little before them.
proc sram_feed {leaf gated} {
  set feed [[$leaf findITerm A] getNet]
  set parent [$feed getFirstOutput]
  if {$gated && $parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
    set feed [[[$parent getInst] findITerm A] getNet]
  }
  return $feed
}
set fed_nets {}
set index 0
foreach iterm $sram_clock_pins {
  set gate [$iterm getInst]
  set gated [string match ICG* [[$gate getMaster] getName]]
  lassign [box_centre [$iterm getBBox]] x y
  set nearest {}
  dict for {net leaf} $leaves {
    lassign [box_centre [$leaf getBBox]] leaf_x leaf_y
    lappend nearest [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
  }
  set best ""
  foreach pair [lsort -integer -index 0 $nearest] {
    lassign $pair distance leaf
    set feed [sram_feed $leaf $gated]
    if {$feed ni $fed_nets} {
      set best $leaf
      break
    }
  }
  if {$best eq ""} {
    error "no free leaf of the clock tree for [[$iterm getInst] getName]"
  }
  lappend fed_nets $feed
  if {$gated} {
    $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]
    $iterm connect $feed
    $gate setLocation {*}[$best getLocation]
    $gate setPlacementStatus PLACED
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    set output [odb::dbNet_create $block sram_clock_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
  }
  puts "clock: [[$iterm getInst] getName] beside [$best getName], [format %.1f [expr {$distance / 1000.0}]] um away"
  incr index
}
detailed_placement

# Mean of the early and late rising clock arrival at a pin, in ps
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Scan chains by clock leaf
source $flow_dir/scan_reorder.tcl

# Port budgets follow the tree
set ::clock_tree_built 1
source $flow_dir/sdc_read.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition clock pins
# The tree builder leaves the top's flops later than the partitions' own
# flops, which it sees only through the insertion delay of their views. Each
# partition clock pin gets delay buffers in front of it until the partition's
# registers, at the mean latency that its view was written with, come within
# half a buffer delay of the top's registers at the slow corner.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $sram_masters} {
    continue
  }
  set view [lsearch -inline -glob $block_views */[$master getName]]
  set stream [open ${view}_SS.latency]
  set inside [string trim [read $stream]]
  close $stream
  set pin [get_pins [$inst getName]/clk]
  lassign [box_centre [[$inst findITerm clk] getBBox]] x y
  set added 0
  while {1} {
    set gap [expr {[mean_clock_arrival clk SS] - [pin_arrival $pin SS] - $inside}]
    if {$gap < $partition_delay_step / 2 || $added >= 8} {
      break
    }
    set buffer [insert_buffer -buffer_cell $partition_delay_buffer -load_pins $pin \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
    incr added
  }
  puts "clock: [$inst getName] gets $added delay buffers, [format %.1f $gap] ps from the top's registers"
}
detailed_placement

report_clock_skew > $out/5_clock_skew.rpt
report_clock_latency >> $out/5_clock_skew.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $out/5_hold_tree.rpt

# Repair
# Hold is left to the global route stage. On placement estimates it was
# padded at ends whose setup then fell short on the routed estimates.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose -report_file_name $out/5_check_placement.rpt
global_connect
set cells_legal 1
source $flow_dir/checks/supply.tcl

# Timing
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/5_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $out/5_hold.rpt
report_clock_skew >> $out/5_clock_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $out/5_cts.odb
