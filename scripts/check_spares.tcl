# Spare groups and their reach
set check_name spares
source [file join [file dirname [info script]] layout.tcl]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of a net other than the pins of spare cells
proc foreign_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [$bterm getName]
  }
  return $loads
}

# Loads of a scan flop's output other than the next scan input or a
# partition's chain, followed through the repair and hold buffers of the chain
proc off_chain_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      continue
    }
    set output [repeater_output $inst]
    if {$output ne "" && [$output getNet] ne "NULL" && $depth < 64} {
      lappend loads {*}[off_chain_loads [$output getNet] [expr {$depth + 1}]]
    } else {
      lappend loads [$inst getName]/$pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}

# A member is free when it keeps its master and fixed place, its logic inputs
# hang on a tie cell and its output feeds nothing but other spares. The flop
# keeps its clock, scan enable and scan input, and its output may carry the
# chain on.
proc member_free {inst role} {
  global spare_members
  if {[[$inst getMaster] getName] ne [dict get $spare_members $role]} {
    return "is a [[$inst getMaster] getName]"
  }
  if {![$inst isFixed]} {
    return "is not fixed"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$role eq "flop" && $pin in {CLK SE SI}} {
        continue
      }
      if {$net eq "NULL"} {
        return "has $pin open"
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        return "has $pin on [$net getName], which no tie cell drives"
      }
    } elseif {$net ne "NULL"} {
      if {$role eq "flop"} {
        set loads [off_chain_loads $net 0]
      } else {
        set loads [foreign_loads $net]
      }
      if {[llength $loads]} {
        return "drives [lindex $loads 0]"
      }
    }
  }
  return ""
}

# Groups
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  }
}
# A group serves while every function of its mix has a free member, so a
# change that takes one of two inverters leaves it serving. Only serving
# groups count for the reach. In a base every group must be complete, and
# after a metal-only change (CHECK_SPARES_CHANGED=1) some may be in use.
set complete 0
set serving {}
set broken {}
dict for {group members} $groups {
  set free {}
  set used {}
  foreach role [dict keys $spare_members] {
    set function [regsub {\d+$} $role ""]
    if {![dict exists $members $role]} {
      lappend used "$role missing"
      continue
    }
    set reason [member_free [dict get $members $role] $role]
    if {$reason eq ""} {
      dict set free $function 1
    } else {
      lappend used "$role $reason"
    }
  }
  set functions [lsort -unique [lmap role [dict keys $spare_members] {regsub {\d+$} $role ""}]]
  if {![llength $used]} {
    incr complete
  } else {
    lappend broken "group $group: [join $used {, }]"
  }
  if {[llength [dict keys $free]] == [llength $functions]} {
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    dict for {role inst} $members {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend serving [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }
}

set changed [expr {[info exists ::env(CHECK_SPARES_CHANGED)] && $::env(CHECK_SPARES_CHANGED)}]
note groups [dict size $groups]
note complete_groups $complete
if {$changed} {
  note groups_in_use_or_broken [llength $broken]
} else {
  judge groups_in_use_or_broken [llength $broken] 0 [expr {![llength $broken]}]
}
foreach line [lrange $broken 0 9] {
  puts "         $line"
}
judge serving_groups [expr {[llength $serving] / 2}] ">= 1" [expr {[llength $serving] > 0}]

# Reach
set cells 0
set worst 0
set worst_cell ""
foreach inst [$block getInsts] {
  if {![logic_cell [$inst getMaster]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr cells
  lassign [centre $inst] x y
  set nearest 1e12
  foreach {gx gy} $serving {
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
if {!$cells} {
  give_up "$level has no logic cells"
}
note logic_cells $cells
judge reach_um [fmt [um $worst] 1] "<= $spare_reach_max" [expr {[um $worst] <= $spare_reach_max}]
if {[um $worst] > $spare_reach_max} {
  puts "         farthest: $worst_cell"
}

finish
