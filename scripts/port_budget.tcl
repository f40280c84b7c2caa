# Port budgets of the partitions against flat timing of the top

set check $::env(BUDGET_CHECK)
if {$check ni {setup hold}} {
  error "BUDGET_CHECK is $check, not setup or hold"
}
source [file join [file dirname [info script]] flat_session.tcl]

# Port groups, one for each budget
source [file join [file dirname [info script]] .. flow budget_groups.tcl]

# Pins of a group
# A pattern names the port without its bit (lane*_req_addr), so bus bits are
# matched on their base name.
proc group_pins {copies patterns} {
  set pins {}
  set unmatched {}
  foreach pattern $patterns {
    set found 0
    foreach copy $copies {
      foreach pin [get_pins -quiet $copy/*] {
        set port [string range [get_full_name $pin] [string length $copy/] end]
        regsub {\[[0-9]+\]$} $port {} base
        if {[string match $pattern $base]} {
          lappend pins $pin
          set found 1
        }
      }
    }
    if {!$found} {
      lappend unmatched $pattern
    }
  }
  return [list $pins $unmatched]
}

# Reference arrival
# The budgets are set against the register nearest the partition's mean
# clock arrival, the middle of its early and late rising edge, without clock
# gates and macros. Here the same mean is taken over each copy in the flat
# top, so it includes the top's tree up to the partition's clock pin.
set reference_of {}
proc reference_arrival {copy clock} {
  global reference_of
  if {[dict exists $reference_of $copy]} {
    return [dict get $reference_of $copy]
  }
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match $copy/* [get_full_name $pin]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    lappend arrivals [mid_arrival $pin]
  }
  if {![llength $arrivals]} {
    error "no register of $copy is clocked by [get_name $clock]"
  }
  dict set reference_of $copy [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [dict get $reference_of $copy]
}

# Time outside the partition
# An input is outside from the launching edge, with the launching clock's
# latency, until the pin. An output is outside from the pin to the capturing
# register, with its setup time and the capturing clock's latency short of the
# reference, less the pessimism removed on the common clock. Both are counted
# from the reference arrival, as the budget is, and leave out the clock
# uncertainty, which the partition charges on its own. The wire that joins the
# partition pin to the first cell inside stands outside either way.
#
# Paths hold leaf pins only, so the pin is found as the one wire of the path
# whose net reaches a pin of the group. The net is followed across the
# hierarchy, because a chain can leave a partition and enter it again with no
# cell at the top.
# Constant pins
# A group that the mode holds by case analysis, such as scan_en in shift, has
# no path and no budget to keep.
proc held_constant {pins} {
  foreach pin $pins {
    with_output_to_variable text {
      report_constant $pin
    }
    if {[lindex $text end] ni {0 1}} {
      return 0
    }
  }
  return 1
}

# Points of a path
# After many searches the timer hands out some path points as objects that
# get_property refuses, though their own methods work, so the methods are used.
proc point_pin {point} {
  return [$point pin]
}

proc point_arrival {point} {
  return [sta::time_sta_ui [$point arrival]]
}

proc group_wires {pins} {
  set wires {}
  foreach pin $pins {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach leaf [sta::net_connected_pins_sorted $net] {
        dict lappend wires [get_full_name $leaf] [get_full_name $pin]
      }
    }
  }
  return $wires
}

proc crossing {end direction copies wires} {
  set names [lmap point [get_property $end points] { get_full_name [point_pin $point] }]
  set found {}
  for {set index 0} {$index < [llength $names] - 1} {incr index} {
    set driver [lindex $names $index]
    set load [lindex $names $index+1]
    if {![dict exists $wires $driver] || ![dict exists $wires $load]} {
      continue
    }
    set inner [expr {$direction eq "input" ? $load : $driver}]
    foreach copy $copies {
      foreach pin [dict get $wires $inner] {
        if {[string match $copy/* $inner] && [string match $copy/* $pin]} {
          lappend found [list $index $copy $pin]
        }
      }
    }
  }
  return [lindex $found [expr {$direction eq "input" ? "end" : 0}]]
}

proc outside_time {end direction index reference} {
  set arrivals [lmap point [get_property $end points] { point_arrival $point }]
  if {$direction eq "input"} {
    return [expr {[lindex $arrivals $index+1] - $reference}]
  }
  set capture [sta::time_sta_ui [expr {[$end target_clk_delay] + [$end check_crpr] - [$end margin]}]]
  return [expr {[lindex $arrivals end] - [lindex $arrivals $index] + $reference - $capture}]
}

# Parts of the time outside
# The path object holds no clock points for a port, so the pin that launches
# the path, or that its input delay counts from, is read from the path's own
# report. The capturing side has its clock path.
proc launch_clock_pin {end first through} {
  with_output_to_variable report {
    report_checks -through $first -through $through -to [get_property $end endpoint] -path_delay max -format json
  }
  set start [string first {"source_clock_path"} $report]
  set stop [string first {"source_path"} $report]
  if {$start < 0 || $stop < $start} {
    return ""
  }
  set names [regexp -all -inline {"pin": "([^"]*)"} [string range $report $start $stop]]
  if {![llength $names]} {
    return ""
  }
  return [sta::find_pin [lindex $names end]]
}

proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
}

proc instance_name {pin} {
  if {[get_property $pin is_port]} {
    return "[get_full_name $pin] (port)"
  }
  get_full_name [get_cells -of_objects $pin]
}

proc cell_class {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match HB* $cell]} {
    return "hold cells"
  }
  if {[string match BUF* $cell] || [string match INV* $cell]} {
    return repeaters
  }
  return logic
}

# Each point adds a wire when it is a cell input or a port, and a cell when it
# is a cell output.
proc segment_parts {points first last} {
  set delay [dict create repeaters 0.0 "hold cells" 0.0 logic 0.0 wire 0.0]
  set cells [dict create repeaters {} "hold cells" {} logic {}]
  for {set index $first} {$index <= $last} {incr index} {
    set pin [point_pin [lindex $points $index]]
    set step [expr {[point_arrival [lindex $points $index]] - [point_arrival [lindex $points $index-1]]}]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      dict set delay wire [expr {[dict get $delay wire] + $step}]
      continue
    }
    set class [cell_class $pin]
    dict set delay $class [expr {[dict get $delay $class] + $step}]
    regsub {_ASAP7_.*$} [get_property [get_cells -of_objects $pin] ref_name] {} cell
    dict lappend cells $class $cell
  }
  set parts {}
  foreach class {repeaters "hold cells" logic} {
    set names [dict get $cells $class]
    set counts [lmap cell [lsort -unique $names] { string cat [llength [lsearch -all -exact $names $cell]] " " $cell }]
    lappend parts [list $class [dict get $delay $class] [join $counts {, }]]
  }
  lappend parts [list wire [dict get $delay wire] ""]
  return $parts
}

proc outside_parts {end direction index reference} {
  set points [get_property $end points]
  set arrivals [lmap point $points { point_arrival $point }]
  set start [point_pin [lindex $points 0]]
  set finish [point_pin [lindex $points end]]
  set driver [point_pin [lindex $points $index]]
  set load [point_pin [lindex $points $index+1]]
  set boundary [list "boundary wire" [expr {[lindex $arrivals $index+1] - [lindex $arrivals $index]}] \
    "[get_full_name $driver] to [get_full_name $load]"]

  # Input: launching clock, register or input delay, cells and wires to the pin
  if {$direction eq "input"} {
    set clock_pin [launch_clock_pin $end $start $load]
    set clock_arrival [expr {$clock_pin eq "" ? 0.0 : [late_arrival $clock_pin]}]
    set clock_name [expr {$clock_pin eq "" ? "the ideal edge" : [get_full_name $clock_pin]}]
    set launch [instance_name $start]
    if {[get_property $start is_port]} {
      set first [list "input delay" [expr {[lindex $arrivals 0] - $clock_arrival}] "with the driving cell"]
      if {$clock_pin ne ""} {
        append launch ", input delay from [instance_name $clock_pin]"
      }
    } else {
      set first [list "clock to output" [expr {[lindex $arrivals 0] - $clock_arrival}] ""]
    }
    set parts [list [list "launching clock late" [expr {$clock_arrival - $reference}] \
      "[format %.1f $clock_arrival] ps at $clock_name"] $first]
    lappend parts {*}[segment_parts $points 1 $index] $boundary
    return [list $launch [instance_name $finish] $parts]
  }

  # Output: cells and wires from the pin, setup or output delay, capturing clock
  set target [$end target_clk_path]
  set capture [instance_name $finish]
  set capture_clock [sta::time_sta_ui [$end target_clk_delay]]
  set crpr [sta::time_sta_ui [$end check_crpr]]
  set margin [sta::time_sta_ui [$end margin]]
  set parts [list $boundary {*}[segment_parts $points [expr {$index + 2}] [expr {[llength $points] - 1}]]]
  if {[$end is_output_delay]} {
    lappend parts [list "output delay" $margin ""]
    if {$target ne "NULL"} {
      append capture ", output delay to [instance_name [$target pin]]"
    }
  } else {
    lappend parts [list "setup time" $margin ""]
  }
  lappend parts [list "capturing clock early" [expr {$reference - $capture_clock - $crpr}] \
    "[format %.1f $capture_clock] ps, [format %.1f $crpr] ps of pessimism removed"]
  return [list [instance_name $start] $capture $parts]
}

# Worst path of each group
set clock_period {}
foreach clock [all_clocks] {
  dict set clock_period [get_name $clock] [get_property $clock period]
}
set delay [expr {$check eq "setup" ? "max" : "min"}]
set rows {}
set blocks {}
set failures {}
foreach partition $partitions {
  set copies [dict get $copies_of $partition]
  set groups [dict get [budget_groups [readable $::env(BUDGET_SDC_$partition)]] groups]
  if {![llength $groups]} {
    lappend failures "$partition: no budget in $::env(BUDGET_SDC_$partition)"
  }
  foreach group $groups {
    lassign $group direction clock_name budget patterns
    set label "$partition $direction [join $patterns { }]"
    if {![dict exists $clock_period $clock_name]} {
      lappend failures "$label: no clock $clock_name at the top"
      continue
    }
    set clock [get_clocks $clock_name]
    set share [expr {$budget / [dict get $clock_period $clock_name]}]
    lassign [group_pins $copies $patterns] pins unmatched
    if {[llength $unmatched]} {
      lappend failures "$label: no pin of $partition matches [join $unmatched { }]"
      continue
    }
    set end [lindex [find_timing_paths -through $pins -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$end eq ""} {
      if {[held_constant $pins]} {
        lappend rows [list $mode $corner $check $partition $direction [format %.3f $share] [format %.1f $budget] \
          constant constant NA "" "" [join $patterns { }]]
      } else {
        lappend failures "$label: no constrained path"
      }
      continue
    }
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    set wires [group_wires $pins]
    set boundary [crossing $end $direction $copies $wires]
    if {![llength $boundary]} {
      lappend failures "$label: the worst path does not cross $partition"
      continue
    }
    lassign $boundary index copy pin
    set outside NA
    set reference NA
    if {$check eq "setup"} {
      # The path of least slack need not be the one longest outside, whose
      # own partition part may be short. Every pin's worst path is measured,
      # and the group's time outside is the longest of them.
      set reference [reference_arrival $copy $clock]
      set time [outside_time $end $direction $index $reference]
      set longest ""
      foreach other $pins {
        set other_end [lindex [find_timing_paths -through $other -path_delay max -sort_by_slack -group_path_count 1] 0]
        if {$other_end eq ""} {
          continue
        }
        set other_boundary [crossing $other_end $direction $copies $wires]
        if {![llength $other_boundary]} {
          continue
        }
        lassign $other_boundary other_index other_copy
        set other_reference [reference_arrival $other_copy $clock]
        set other_time [outside_time $other_end $direction $other_index $other_reference]
        if {$other_time > $time} {
          set time $other_time
          set longest $other
        }
      }

      # A search frees the paths of the one before, so the longest is found again
      if {$longest ne ""} {
        set end [lindex [find_timing_paths -through $longest -path_delay max -sort_by_slack -group_path_count 1] 0]
        lassign [crossing $end $direction $copies $wires] index copy pin
        set reference [reference_arrival $copy $clock]
        set time [outside_time $end $direction $index $reference]
      } else {
        set end [lindex [find_timing_paths -through $pins -path_delay $delay -sort_by_slack -group_path_count 1] 0]
      }
      set endpoint [get_full_name [get_property $end endpoint]]
      lassign [outside_parts $end $direction $index $reference] launch capture parts
      set total [tcl::mathop::+ {*}[lmap part $parts { lindex $part 1 }]]
      if {abs($total - $time) > 0.1} {
        error "port budget $mode $corner: $label: the parts add up to [format %.1f $total] ps, not the [format %.1f $time] ps outside"
      }
      set outside [format %.1f $time]
      set reference [format %.1f $reference]
      lappend blocks [list "$mode $partition $direction [join $patterns { }]" $launch $capture $pin $parts $outside $budget]
    }
    if {$slack < 0} {
      lappend failures "$label: $check slack [format %.1f $slack] ps"
    }
    if {$check eq "setup" && $outside > $budget} {
      lappend failures "$label: outside $outside ps over the budget of [format %.1f $budget] ps"
    }
    lappend rows [list $mode $corner $check $partition $direction [format %.3f $share] [format %.1f $budget] \
      $outside [format %.1f $slack] $reference $pin $endpoint [join $patterns { }]]
  }
}

# Rows
# Tab-separated, one group a line, in the order of the constraints
set file [open $out/groups.tsv w]
puts $file [join {mode corner check partition direction share budget_ps outside_ps slack_ps reference_ps pin endpoint ports} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file

# Parts of each setup path, one group a block
if {$check eq "setup"} {
  set file [open $out/parts.txt w]
  foreach block $blocks {
    lassign $block title launch capture pin parts outside budget
    puts $file $title
    puts $file "  launch   $launch"
    puts $file "  capture  $capture"
    puts $file "  pin      $pin"
    foreach part $parts {
      lassign $part name delay note
      set delay [expr {round($delay * 10) / 10.0}]
      puts $file [string trimright [format "  %8.1f  %-22s %s" $delay $name $note]]
    }
    puts $file [format "  %8.1f  %-22s budget %.1f ps" $outside outside $budget]
    puts $file ""
  }
  close $file
}

foreach row $rows {
  lassign $row - - - partition direction share budget outside slack reference pin endpoint ports
  puts [format "%-6s %-3s %-5s %-10s %-6s %5.1f%% %8.1f %8s %8s  %s -> %s" $mode $corner $check $partition $direction \
    [expr {100 * $share}] $budget $outside $slack $pin $endpoint]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "port budget $mode $corner: $failure"
  }
  error "port budget $mode $corner: [llength $failures] groups failed"
}
