# Clock tree figures of one routed level at one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set level $::env(CLOCK_LEVEL)
set out $::env(CLOCK_OUT)
file mkdir $out

source [file join [file dirname [info script]] kit_views.tcl]

# Views
read_kit_lefs $platform
set block_views [expr {[info exists ::env(CLOCK_BLOCK_VIEWS)] ? $::env(CLOCK_BLOCK_VIEWS) : ""}]
foreach view $block_views {
  read_lef [readable $view.lef]
}
read_kit_liberty $platform $corner
foreach view $block_views {
  read_liberty [readable ${view}_$corner.lib]
}
read_db [readable $::env(CLOCK_DB)]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "the database holds [$block getName], not $level"
}
read_spef [readable $::env(CLOCK_SPEF)]
set ::clock_tree_built 1
read_sdc [readable $::env(CLOCK_SDC)]
set_propagated_clock [all_clocks]

# Arrivals
# The middle of the early and late rising edge at each clock pin of clk,
# grouped as plain registers, registers behind a clock gate, SRAMs and
# partition clock pins (with the mean latency inside from the view).
proc through_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set groups {}
set clock [get_clocks clk]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [[$block findInst [get_full_name $cell]] getMaster]
  if {[string match ICG* [$master getName]]} {
    continue
  }
  set inst [$block findInst [get_full_name $cell]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set view [lsearch -inline -glob $block_views */[$master getName]]
  if {$view ne ""} {
    set latency_file ${view}_$corner.latency
    set stream [open [readable $latency_file]]
    set inside [string trim [read $stream]]
    close $stream
    dict lappend groups partitions [expr {[mid_arrival $pin] + $inside}]
  } elseif {[get_property $cell is_macro]} {
    dict lappend groups srams [mid_arrival $pin]
  } elseif {[through_gate $iterm]} {
    dict lappend groups gated [mid_arrival $pin]
  } else {
    dict lappend groups plain [mid_arrival $pin]
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -glob $block_views */[$master getName]] >= 0} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/clk]
  if {![llength $pin]} {
    error "no clock pin on [$inst getName]"
  }
  dict lappend groups srams [mid_arrival $pin]
}

proc min_of {values} {
  lindex [lsort -real $values] 0
}
proc max_of {values} {
  lindex [lsort -real $values] end
}

set report [open $out/clock.rpt w]
proc say {channel text} {
  puts $text
  puts $channel $text
}
say $report [format "%-6s %-3s %-10s %6s %8s %8s %8s" $level $corner group count mean_ps min_ps max_ps]
set registers {}
foreach group {plain gated srams partitions} {
  if {![dict exists $groups $group]} {
    continue
  }
  set values [dict get $groups $group]
  if {$group in {plain gated}} {
    lappend registers {*}$values
  }
  say $report [format "%-6s %-3s %-10s %6d %8.1f %8.1f %8.1f" $level $corner $group [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [min_of $values] [max_of $values]]
}
if {![llength $registers]} {
  error "no register of $level is clocked by clk"
}
say $report [format "%-6s %-3s %-10s %6d %8.1f %8.1f %8.1f" $level $corner registers [llength $registers] \
  [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [min_of $registers] [max_of $registers]]

# Buffers, utilization and slack
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match hold* $name]} {
    dict incr counts hold_buffers
  } elseif {[string match clkbuf* $name] || [string match *clock_delay* $name] || [string match sram_clock_buffer* $name]} {
    dict incr counts clock_buffers
  }
}
# Utilization is cells and macros over the core, without fill and taps.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
foreach key {hold_buffers clock_buffers} {
  if {![dict exists $counts $key]} {
    dict set counts $key 0
  }
}
say $report [format "%-6s %-3s hold_buffers %d clock_buffers %d utilization_pct %.1f setup_ps %.1f hold_ps %.1f" \
  $level $corner [dict get $counts hold_buffers] [dict get $counts clock_buffers] \
  [expr {100.0 * $cell_area / $core_area}] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
