# Partition port budgets as constraints of the top's own segment

# Each partition closes against the share of the period that its constraints
# leave outside it. The top must then fit its wire, stations and repeaters in
# that share, or a partition that still closes alone fails in the assembled
# top. The partition views alone do not say so: the top saw the real inner
# delays, had slack to spare and left slow repeaters on its long nets. Here
# every budget becomes a delay at the partition pins, so that placement and
# repair work against it. Only the flow reads this file. Sign-off times the
# real views, and flat timing measures the budgets.
#
# A partition input with budget B gets an output delay that requires it at
# B after the partition's mean register arrival. A partition output with
# budget B gets an input delay that launches it at the period less B after
# that arrival. The mean arrival is the partition clock pin's arrival plus
# the latency inside that its view was written with. Before the tree it is
# the ideal edge, where the top's registers and the partitions' will meet.
# The budgets leave out the clock uncertainty, which the partition charges,
# so it is added back here. Groups that face the chip's own ports count from
# the register that the top's own port budgets count from, as their shares
# do. Counted from the partition's mean, the port strip would pay the gap
# between the two twice.

source [file join [file dirname [info script]] budget_groups.tcl]

set budget_count 0
foreach partition $budget_partitions {
  set budgets [budget_groups [file join [file dirname $::env(FLOW_SDC)] $partition.sdc]]
  set period [dict get $budgets period]
  set uncertainty [dict get $budgets uncertainty]
  set view [lsearch -inline -glob $block_views */$partition]
  set stream [open ${view}_SS.latency]
  set inside [string trim [read $stream]]
  close $stream
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    set name [$inst getName]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set reference [list -clock clk -reference_pin [get_pins $name/clk]]
      set mean $inside
    } else {
      set reference [list -clock clk]
      set mean 0
    }
    foreach group [dict get $budgets groups] {
      lassign $group direction - budget patterns
      set group_reference $reference
      set group_mean $mean
      foreach pattern $patterns {
        if {$pattern in $budget_port_facing} {
          set group_reference [at_mean_arrival clk]
          set group_mean 0
        }
      }
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $name/$pattern] {*}[get_pins -quiet $name/$pattern\[*\]]
      }
      if {![llength $pins]} {
        error "partition budget: no pin of $name matches $patterns"
      }
      if {$direction eq "input"} {
        set_output_delay {*}$group_reference -max [expr {$period - $budget - $group_mean - $uncertainty}] $pins
      } else {
        set_input_delay {*}$group_reference -max [expr {$group_mean + $period - $budget - $uncertainty}] $pins
      }
      incr budget_count
    }
  }
}
puts "partition budgets: $budget_count groups on [llength $budget_partitions] partitions"
