# Port budgets of the partitions against flat timing of the top

set check $::env(BUDGET_CHECK)
if {$check ni {setup hold}} {
  error "BUDGET_CHECK is $check, not setup or hold"
}
source [file join [file dirname [info script]] flat_session.tcl]

# Port groups
# Each budget in a partition's constraints is one group. The file runs in an
# interpreter of its own, where the two delay commands record their ports and
# maximum and every other command does nothing. A minimum alone, such as the
# -25 ps on the lane inputs, is no budget and is left out.
proc budget_groups {sdc} {
  set stream [open [readable $sdc]]
  set text [read $stream]
  close $stream
  set reader [interp create]
  $reader eval {
    set groups {}
    proc unknown {args} {}
    proc source {args} {}
    proc get_ports {patterns} {
      return $patterns
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc record {direction args} {
      set clock ""
      set limits {}
      set values {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
          -clock {
            set clock [lindex $args [incr index]]
          }
          -reference_pin {
            incr index
          }
          -max - -min {
            lappend limits $word
          }
          default {
            if {![string match -* $word]} {
              lappend values $word
            }
          }
        }
      }
      if {"-min" ni $limits} {
        lappend ::groups [list $direction $clock {*}[lrange $values end-1 end]]
      }
    }
    proc set_input_delay {args} {
      record input {*}$args
    }
    proc set_output_delay {args} {
      record output {*}$args
    }
  }
  $reader eval $text
  set groups [$reader eval {set groups}]
  interp delete $reader
  return $groups
}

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
  set names [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]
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
  set arrivals [lmap point [get_property $end points] { get_property $point arrival }]
  if {$direction eq "input"} {
    return [expr {[lindex $arrivals $index+1] - $reference}]
  }
  set capture [sta::time_sta_ui [expr {[$end target_clk_delay] + [$end check_crpr] - [$end margin]}]]
  return [expr {[lindex $arrivals end] - [lindex $arrivals $index] + $reference - $capture}]
}

# Worst path of each group
set clock_period {}
foreach clock [all_clocks] {
  dict set clock_period [get_name $clock] [get_property $clock period]
}
set delay [expr {$check eq "setup" ? "max" : "min"}]
set rows {}
set failures {}
foreach partition $partitions {
  set copies [dict get $copies_of $partition]
  set groups [budget_groups $::env(BUDGET_SDC_$partition)]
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
      lappend failures "$label: no constrained path"
      continue
    }
    set slack [get_property $end slack]
    set boundary [crossing $end $direction $copies [group_wires $pins]]
    if {![llength $boundary]} {
      lappend failures "$label: the worst path does not cross $partition"
      continue
    }
    lassign $boundary index copy pin
    set outside NA
    set reference NA
    if {$check eq "setup"} {
      set reference [reference_arrival $copy $clock]
      set outside [format %.1f [outside_time $end $direction $index $reference]]
      set reference [format %.1f $reference]
    }
    if {$slack < 0} {
      lappend failures "$label: $check slack [format %.1f $slack] ps"
    }
    if {$check eq "setup" && $outside > $budget} {
      lappend failures "$label: outside $outside ps over the budget of [format %.1f $budget] ps"
    }
    lappend rows [list $mode $corner $check $partition $direction [format %.3f $share] [format %.1f $budget] \
      $outside [format %.1f $slack] $reference $pin [get_full_name [get_property $end endpoint]] [join $patterns { }]]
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
foreach row $rows {
  lassign $row - - - partition direction share budget outside slack reference pin endpoint ports
  puts [format "%-6s %-3s %-5s %-10s %-6s %5.1f%% %8.1f %8s %8.1f  %s -> %s" $mode $corner $check $partition $direction \
    [expr {100 * $share}] $budget $outside $slack $pin $endpoint]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "port budget $mode $corner: $failure"
  }
  error "port budget $mode $corner: [llength $failures] groups failed"
}
