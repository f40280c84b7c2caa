# Scan chains from scan_in[i] to scan_out[i]
set check_name scan
source [file join [file dirname [info script]] layout.tcl]

proc scan_flop {inst} {
  global scan_flop_masters
  return [string match $scan_flop_masters [[$inst getMaster] getName]]
}

# Chain elements that a net feeds: a scan flop, a partition's chain or a
# scan_out port, looked for through repeaters where the net feeds none directly.
# Before the chains are reordered by clock leaf, a hop across the top can
# carry nine repair buffers, so up to 16 are followed.
proc next_elements {net depth} {
  global scan_input_pin
  set found {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[scan_flop $inst] && $pin eq $scan_input_pin} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list segment $inst $index]
    } elseif {[set output [repeater_output $inst]] ne ""} {
      lappend repeaters $output
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend found [list port $index]
    }
  }
  if {![llength $found] && $depth < 16} {
    foreach output $repeaters {
      set next [$output getNet]
      if {$next ne "NULL"} {
        lappend found {*}[next_elements $next [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Port that a clock pin is driven from, through buffers and clock gates
proc clock_root {iterm} {
  for {set step 0} {$step < 32} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unconnected
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set iterm $clock_pin
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return "logic at [$inst getName]"
    }
    set iterm [lindex $inputs 0]
  }
  return "too deep"
}

# Flops and partitions of this level
set scan_flops {}
set plain_flops {}
set first_stages {}
set partitions_placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[scan_flop $inst]} {
    dict set scan_flops [$inst getName] ""
    if {[string match $sync_first_stage [$inst getName]]} {
      lappend first_stages [$inst getName]
    }
  } elseif {[matches_any [$master getName] $plain_flop_masters]} {
    lappend plain_flops [$inst getName]
  } elseif {[$master isBlock] && [$master getName] in $partitions} {
    lappend partitions_placed $inst
  }
}
note scan_flops [dict size $scan_flops]
judge plain_flops [llength $plain_flops] 0 [expr {![llength $plain_flops]}]
if {[llength $plain_flops]} {
  puts "         [lrange $plain_flops 0 9]"
}
if {$level eq "ormer_vmu"} {
  judge synchronizer_first_stages [llength $first_stages] "> 0" [llength $first_stages]
} else {
  note synchronizer_first_stages [llength $first_stages]
}

# Ports
set chain_count [dict get $scan_chain_count $level]
set in_ports 0
set out_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    incr in_ports
  } elseif {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
    incr out_ports
  }
}
judge scan_in_ports $in_ports $chain_count [expr {$in_ports == $chain_count}]
judge scan_out_ports $out_ports $chain_count [expr {$out_ports == $chain_count}]

# Chains
set apb_chain [expr {[dict exists $scan_apb_chain $level] ? [dict get $scan_apb_chain $level] : -1}]
set segments_used {}
for {set index 0} {$index < $chain_count} {incr index} {
  set item "chain $index"
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    unreadable $item "scan_in\[$index\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set segments 0
  set last "scan_in\[$index\]"
  set last_is_flop 0
  set faults {}
  set clocks {}
  set end ""
  while {$end eq ""} {
    set next [next_elements $net 0]
    if {[llength $next] != 1} {
      lappend faults "net [$net getName] after $last feeds [llength $next] chain elements"
      break
    }
    lassign [lindex $next 0] kind object index_in
    switch $kind {
      port {
        set end $object
      }
      flop {
        set name [$object getName]
        if {[dict get $scan_flops $name] ne ""} {
          lappend faults "$name is already on chain [dict get $scan_flops $name]"
          break
        }
        dict set scan_flops $name $index
        incr flops
        set last $name
        set last_is_flop 1
        dict set clocks [clock_root [$object findITerm CLK]] 1
        set output [$object findITerm $scan_output_pin]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          lappend faults "$name drives no chain"
          break
        }
        set net [$output getNet]
      }
      segment {
        set name "[$object getName]/$index_in"
        if {[dict exists $segments_used $name]} {
          lappend faults "$name is already on chain [dict get $segments_used $name]"
          break
        }
        dict set segments_used $name $index
        incr segments
        set last $name
        set last_is_flop 0
        dict set clocks [clock_root [$object findITerm clk]] 1
        set output [$object findITerm "scan_out\[$index_in\]"]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          lappend faults "$name drives no chain"
          break
        }
        set net [$output getNet]
      }
    }
  }
  if {$end ne "" && $end != $index} {
    lappend faults "ends at scan_out\[$end\]"
  }
  if {$last_is_flop && [string match $sync_first_stage $last]} {
    lappend faults "ends on the synchronizer stage $last"
  }
  set clock [expr {$index == $apb_chain ? $scan_apb_clock : $scan_main_clock}]
  if {[dict keys $clocks] ne [list $clock]} {
    lappend faults "clocked by [join [dict keys $clocks] {, }]"
  }
  if {!$flops && !$segments} {
    lappend faults "holds no flop"
  }
  set measured "$flops flops"
  if {$segments} {
    append measured " + $segments partition chains"
  }
  judge $item $measured "to scan_out\[$index\] on $clock" [expr {![llength $faults]}]
  foreach fault $faults {
    puts "         $fault"
  }
}

# Every scan flop and every partition chain is stitched
set loose {}
dict for {name chain} $scan_flops {
  if {$chain eq ""} {
    lappend loose $name
  }
}
judge "scan flops off the chains" [llength $loose] 0 [expr {![llength $loose]}]
if {[llength $loose]} {
  puts "         [lrange $loose 0 9]"
}
set loose {}
foreach inst $partitions_placed {
  for {set index 0} {$index < $scan_partition_chains} {incr index} {
    if {![dict exists $segments_used "[$inst getName]/$index"]} {
      lappend loose "[$inst getName]/$index"
    }
  }
}
if {[llength $partitions_placed]} {
  judge "partition chains off the chains" [llength $loose] 0 [expr {![llength $loose]}]
  if {[llength $loose]} {
    puts "         [lrange $loose 0 9]"
  }
}

finish
