# Scan chains reordered by clock leaf

# Buffers and inverters that placement and repair put on flop outputs
proc repeater {master} {
  foreach pattern {BUF* INV* CKINV* HB*} {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# The scan input pin of the next element behind a net, through repeaters
proc scan_successor {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found $iterm
      } elseif {[repeater $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# Output net of a chain element, given by its scan input pin
proc scan_output {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regsub {scan_in} [[$iterm getMTerm] getName] scan_out pin
    return [[$inst findITerm $pin] getNet]
  }
  return [[$inst findITerm QN] getNet]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set moved_flops 0
set same_leaf_after 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  # Trace the chain from its input port
  set elements {}
  set next [scan_successor [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while {[llength $next] == 1 && [string match *dbITerm [lindex $next 0]]} {
    lappend elements [lindex $next 0]
    if {[llength $elements] > [llength [$block getInsts]]} {
      error "scan chain $index does not end"
    }
    set next [scan_successor [scan_output [lindex $next 0]]]
  }
  if {[llength $next] != 1 || [[lindex $next 0] getName] ne "scan_out\[$index\]"} {
    error "scan chain $index does not trace to scan_out\[$index\]"
  }

  # Runs of flops between fixed elements
  # The chains were cut by location before the tree existed, so most hops
  # joined flops on different leaves, and each such hop needed hold buffers
  # in shift. The flops between two fixed elements (the chain ends and the
  # partitions' chains) are grouped by the leaf that clocks them, and the
  # groups follow each other from the latest clock to the earliest, so that
  # no hop between leaves captures later than it launches.
  set order {}
  set run {}
  # A synchronizer's two stages stay together where they are.
  set last [expr {[llength $elements] - 1}]
  set position 0
  set after_first_stage 0
  foreach iterm $elements {
    set first_stage [string match $sync_first_stage [[$iterm getInst] getName]]
    set fixed [expr {$position == 0 || $position == $last || [[[$iterm getInst] getMaster] isBlock]
      || $first_stage || $after_first_stage}]
    set after_first_stage $first_stage
    incr position
    if {!$fixed} {
      lappend run $iterm
      continue
    }
    if {[llength $run]} {
      set groups {}
      foreach member $run {
        dict lappend groups [[[$member getInst] findITerm CLK] getNet] $member
      }
      set ranked {}
      foreach {leaf members} $groups {
        set clock_pin [sta::db_to_sta_pin [[[lindex $members 0] getInst] findITerm CLK]]
        lappend ranked [list [pin_arrival $clock_pin SS] $members]
      }
      foreach pair [lsort -real -decreasing -index 0 $ranked] {
        lappend order {*}[lindex $pair 1]
      }
      set run {}
    }
    lappend order $iterm
  }

  # Rewire every scan input whose predecessor changed
  set previous_output ""
  set previous_leaf ""
  foreach old $elements new $order {
    set leaf [expr {[[[$new getInst] getMaster] isBlock] ? "" : [[[$new getInst] findITerm CLK] getNet]}]
    if {$previous_leaf ne "" && $leaf eq $previous_leaf} {
      incr same_leaf_after
    }
    if {$old ne $new} {
      incr moved_flops
    }
    if {$previous_output ne "" && [$new getNet] ne $previous_output} {
      $new disconnect
      $new connect $previous_output
    }
    set previous_output [scan_output $new]
    set previous_leaf $leaf
  }
}

# Repeaters that drove only a scan input before are left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![repeater [$inst getMaster]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
}
puts "scan: $moved_flops flops reordered, $same_leaf_after hops now stay on one clock leaf"
