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
