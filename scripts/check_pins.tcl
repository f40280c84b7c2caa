# Pin edges of the level and of the partitions placed in it
set check_name pins
source [file join [file dirname [info script]] layout.tcl]

# Edge that a partition's own edge lands on after its placement orientation
proc turned_edge {edge orient} {
  set flips {
    R0   {}
    MX   {north south south north}
    MY   {east west west east}
    R180 {north south south north east west west east}
  }
  if {![dict exists $flips $orient]} {
    return ""
  }
  set map [dict get $flips $orient]
  return [expr {[dict exists $map $edge] ? [dict get $map $edge] : $edge}]
}

proc edge_rule {rules name} {
  foreach {patterns edge} $rules {
    if {[matches_any $name $patterns]} {
      return [list $patterns $edge]
    }
  }
  return {}
}

# Sorts pins into the rules, then reports each rule with its strays
proc judge_pins {prefix rules pins orient} {
  global pin_edge_distance_max
  set counts {}
  set strays {}
  set unmatched {}
  foreach {patterns edge} $rules {
    dict set counts $patterns 0
    dict set strays $patterns {}
  }
  foreach pin $pins {
    lassign $pin name box outline
    set rule [edge_rule $rules $name]
    if {![llength $rule]} {
      lappend unmatched $name
      continue
    }
    lassign $rule patterns edge
    dict incr counts $patterns
    set expected [turned_edge $edge $orient]
    lassign [nearest_edge $box $outline] found distance
    if {$found ne $expected || [um $distance] > $pin_edge_distance_max} {
      dict lappend strays $patterns "$name ($found)"
    }
  }
  foreach {patterns edge} $rules {
    set count [dict get $counts $patterns]
    set stray [dict get $strays $patterns]
    set expected [turned_edge $edge $orient]
    set item "$prefix [join $patterns ,]"
    if {$expected eq ""} {
      unreadable $item "orientation $orient is not planned for a partition"
    } elseif {$count == 0} {
      unreadable $item "no pin matches"
    } else {
      judge $item "[expr {$count - [llength $stray]}]/$count" "on $expected" [expr {![llength $stray]}]
      if {[llength $stray]} {
        puts "         off the edge: [lrange $stray 0 9][expr {[llength $stray] > 10 ? " ..." : ""}]"
      }
    }
  }
  if {[llength $unmatched]} {
    report "$prefix unplanned" [llength $unmatched] 0 MISS
    puts "         no edge planned for: [lrange $unmatched 0 9]"
  }
}

# Ports of this level
set die [corners [$block getDieArea]]
set pins {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
    continue
  }
  lappend pins [list [$bterm getName] [box_of $bterm] $die]
}
judge "ports unplaced" [llength $unplaced] 0 [expr {![llength $unplaced]}]
if {[llength $unplaced]} {
  puts "         [lrange $unplaced 0 9]"
}
judge_pins ports [dict get $pin_edges $level] $pins R0

# Pin groups in order along the bank's spine edge
if {$level eq "vmu_bank"} {
  set spans {}
  set ungrouped {}
  foreach pin $pins {
    lassign $pin name box
    set group -1
    foreach patterns $bank_pin_order {
      incr group
      if {[matches_any $name $patterns]} {
        break
      }
    }
    if {![matches_any $name [lindex $bank_pin_order $group]]} {
      lappend ungrouped $name
      continue
    }
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    if {[dict exists $spans $group]} {
      lassign [dict get $spans $group] low high
      dict set spans $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
      dict set spans $group [list $x $x]
    }
  }
  set faults {}
  set previous ""
  for {set group 0} {$group < [llength $bank_pin_order]} {incr group} {
    set label [join [lindex $bank_pin_order $group] ,]
    if {![dict exists $spans $group]} {
      lappend faults "no pin of $label"
      continue
    }
    lassign [dict get $spans $group] low high
    if {$previous ne "" && $low <= $previous} {
      lappend faults "$label reaches into the group west of it"
    }
    set previous $high
  }
  foreach name $ungrouped {
    lappend faults "$name is in no group"
  }
  judge "spine pin order" [expr {[llength $faults] ? "out of order" : "in order"}] "west to east" \
    [expr {![llength $faults]}]
  foreach fault [lrange $faults 0 9] {
    puts "         $fault"
  }
}

# Ports over the crossbar column at the top
if {$level eq "ormer_vmu"} {
  set column_west ""
  set column_east ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [box_of $inst] x0 y0 x1 y1
    if {$master eq "vmu_access"} {
      set column_west $x1
    } elseif {$master eq "vmu_bank" && ($column_east eq "" || $x0 < $column_east)} {
      set column_east $x0
    }
  }
  if {$column_west eq "" || $column_east eq ""} {
    unreadable "crossbar column ports" "vmu_access or vmu_bank is not placed"
  } else {
    set outside {}
    set count 0
    foreach pin $pins {
      lassign $pin name box
      if {![matches_any $name $crossbar_column_ports]} {
        continue
      }
      incr count
      set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
      if {$x < $column_west || $x > $column_east} {
        lappend outside "$name ([fmt [um $x] 1])"
      }
    }
    set span "x [fmt [um $column_west] 1] to [fmt [um $column_east] 1]"
    judge "crossbar column ports" "[expr {$count - [llength $outside]}]/$count" $span \
      [expr {$count && ![llength $outside]}]
    if {[llength $outside]} {
      puts "         outside: [lrange $outside 0 9]"
    }
  }
}

# Partition pins at the top
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![dict exists $pin_edges [$master getName]]} {
    continue
  }
  set outline [box_of $inst]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [list [[$iterm getMTerm] getName] [box_of $iterm] $outline]
  }
  judge_pins [$inst getName] [dict get $pin_edges [$master getName]] $pins [$inst getOrient]
}

finish
