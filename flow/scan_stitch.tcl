# Scan chains by location, and a buffer tree for scan_en

# A segment is one scan flop, or one chain of a partition:
# {length x y input_iterm output_iterm name}
proc centre_of {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders segments in 2N stripes of equal length across the pin edge, out from
# the edge in one stripe and back in the next, and cuts that path into N
# chains of equal length. Where every segment is one flop, each chain is one
# stripe pair and starts and ends at the pin edge; a partition's chain, far
# longer than one flop, only moves the cuts.
proc order_in_stripes {segments chain_count across outward} {
  set along [expr {1 - $across}]
  set inward [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}]
  set total 0
  foreach segment $segments {
    incr total [lindex $segment 0]
  }
  set stripe_length [expr {double($total) / (2 * $chain_count)}]
  set stripes {}
  set stripe {}
  set filled 0
  foreach segment [lsort -integer -index [expr {1 + $across}] $segments] {
    lappend stripe $segment
    incr filled [lindex $segment 0]
    if {$filled >= $stripe_length * ([llength $stripes] + 1) && [llength $stripes] < 2 * $chain_count - 1} {
      lappend stripes $stripe
      set stripe {}
    }
  }
  lappend stripes $stripe
  set path {}
  foreach {out back} $stripes {
    lappend path {*}[lsort -integer $outward -index [expr {1 + $along}] $out]
    lappend path {*}[lsort -integer $inward -index [expr {1 + $along}] $back]
  }

  set chains {}
  set chain {}
  set length 0
  set left $total
  foreach segment $path {
    set target [expr {double($left) / ($chain_count - [llength $chains])}]
    set size [lindex $segment 0]
    if {[llength $chain] && $length + $size / 2.0 > $target && [llength $chains] < $chain_count - 1} {
      lappend chains $chain
      set left [expr {$left - $length}]
      set chain {}
      set length 0
    }
    lappend chain $segment
    incr length $size
  }
  lappend chains $chain
  return $chains
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block [$inst getName]_[[$iterm getMTerm] getName]]
    $iterm connect $net
  }
  return $net
}

# Joins the segments of one chain between scan_in[index] and scan_out[index].
# The output port leaves its tie cell, which is removed once it drives nothing.
proc stitch_chain {block chain index} {
  set previous [port_net $block "scan_in\[$index\]"]
  foreach segment $chain {
    [lindex $segment 3] connect $previous
    set previous [output_net $block [lindex $segment 4]]
  }
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL"} {
    error "scan port scan_out\[$index\] is missing"
  }
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    set drivers {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] == [llength $drivers]} {
      foreach inst $drivers {
        if {[[$inst getMaster] getName] in {TIELOx1_ASAP7_75t_R TIELOx1_ASAP7_75t_L TIELOx1_ASAP7_75t_SL}} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $tied
    }
  }
  $bterm connect $previous
}

# Buffers the loads of a net in groups of at most fanout, by location, level
# by level until the driver sees no more than fanout loads.
proc buffer_tree {block net master fanout across outward prefix} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat 1 [centre_of $iterm] [list $iterm]]
    }
  }
  set level 0
  while {[llength $loads] > $fanout} {
    set groups [order_in_stripes $loads [expr {int(ceil([llength $loads] / (2.0 * $fanout)))}] $across $outward]
    set next {}
    foreach chain $groups {
      for {set first 0} {$first < [llength $chain]} {incr first $fanout} {
        set group [lrange $chain $first [expr {$first + $fanout - 1}]]
        set name ${prefix}_${level}_[llength $next]
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_out]
        set x 0
        set y 0
        foreach load $group {
          set iterm [lindex $load 3]
          $iterm disconnect
          $iterm connect $output
          incr x [lindex $load 1]
          incr y [lindex $load 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $output
        set input [$buffer findITerm A]
        $input connect $net
        lappend next [list 1 $x $y $input]
      }
    }
    set loads $next
    incr level
  }
}

# Segments of this level
# A partition brings its chains as segments, with the lengths that its own
# stitching wrote.
set chain_lengths {}
foreach partition $scan_partitions {
  set lengths {}
  set report [open [file dirname $out]/$partition/scan_chains.txt]
  foreach line [split [string trim [read $report]] "\n"] {
    lappend lengths [lindex $line 1]
  }
  close $report
  dict set chain_lengths $partition $lengths
}
set other_clock_flops {}
if {$scan_other_clock ne ""} {
  foreach register [all_registers -clock $scan_other_clock] {
    lappend other_clock_flops [[sta::sta_to_db_inst $register] getName]
  }
}
set across [expr {$scan_pin_edge in {bottom top} ? 0 : 1}]
set outward [expr {$scan_pin_edge in {bottom left} ? "-increasing" : "-decreasing"}]
# A synchronizer's two stages form one segment, with the second stage's scan
# input on the first stage's output. The first stage then feeds its second
# stage and nothing else, and no chain can end on it.
set second_stages {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [string match $sync_first_stage [$inst getName]]} {
    set second [$block findInst [string map {stage1 stage2} [$inst getName]]]
    if {$second eq "NULL"} {
      error "synchronizer stage [$inst getName] has no second stage"
    }
    dict set second_stages [$inst getName] $second
  }
}
set paired {}
dict for {first second} $second_stages {
  lappend paired [$second getName]
}

set main_segments {}
set other_segments {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]] && [$inst getName] in $paired} {
    continue
  } elseif {[string match SDF* [$master getName]] && [dict exists $second_stages [$inst getName]]} {
    set second [dict get $second_stages [$inst getName]]
    [$second findITerm SI] connect [output_net $block [$inst findITerm QN]]
    set segment [concat 2 [centre_of [$inst findITerm QN]] \
      [list [$inst findITerm SI] [$second findITerm QN] [$second getName]]]
    if {[$inst getName] in $other_clock_flops} {
      lappend other_segments $segment
    } else {
      lappend main_segments $segment
    }
  } elseif {[string match SDF* [$master getName]]} {
    set segment [concat 1 [centre_of [$inst findITerm QN]] \
      [list [$inst findITerm SI] [$inst findITerm QN] [$inst getName]]]
    if {[$inst getName] in $other_clock_flops} {
      lappend other_segments $segment
    } else {
      lappend main_segments $segment
    }
  } elseif {[dict exists $chain_lengths [$master getName]]} {
    set index 0
    foreach length [dict get $chain_lengths [$master getName]] {
      set input [$inst findITerm "scan_in\[$index\]"]
      lappend main_segments [concat $length [centre_of $input] \
        [list $input [$inst findITerm "scan_out\[$index\]"] [$inst getName]/$index]]
      incr index
    }
  }
}

# Chains
set chains [order_in_stripes $main_segments $scan_chains $across $outward]

# Chain ends
# Each chain takes the flops nearest its own scan ports as its first and last
# element. A port path has only the share of the cycle that the budget leaves,
# while a long hop between two flops has the whole cycle.
proc port_centre {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {segment point} {
  expr {abs([lindex $segment 1] - [lindex $point 0]) + abs([lindex $segment 2] - [lindex $point 1])}
}
set taken {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  foreach end {head tail} {
    set port [expr {$end eq "head" ? "scan_in\[$index\]" : "scan_out\[$index\]"}]
    set point [port_centre $block $port]
    set best {}
    set best_distance {}
    foreach chain $chains {
      foreach segment $chain {
        if {[lindex $segment 0] != 1 || [lindex $segment 5] in $taken ||
            [string match $sync_first_stage [lindex $segment 5]]} {
          continue
        }
        set gap [distance $segment $point]
        if {$best_distance eq "" || $gap < $best_distance} {
          set best $segment
          set best_distance $gap
        }
      }
    }
    if {![llength $best]} {
      continue
    }
    lappend taken [lindex $best 5]
    set moved {}
    foreach chain $chains {
      set position [lsearch -exact $chain $best]
      lappend moved [expr {$position < 0 ? $chain : [lreplace $chain $position $position]}]
    }
    set chain [lindex $moved $index]
    set chain [expr {$end eq "head" ? [linsert $chain 0 $best] : [concat $chain [list $best]]}]
    set chains [lreplace $moved $index $index $chain]
  }
}

if {[llength $other_segments]} {
  lappend chains [lindex [order_in_stripes $other_segments 1 $across $outward] 0]
}
set report [open $out/scan_chains.txt w]
set index 0
foreach chain $chains {
  if {[string match $sync_first_stage [lindex $chain end 5]]} {
    error "scan chain $index ends on the synchronizer stage [lindex $chain end 5]"
  }
  stitch_chain $block $chain $index
  set length 0
  foreach segment $chain {
    incr length [lindex $segment 0]
  }
  puts $report "$index $length [lindex $chain 0 5] [lindex $chain end 5]"
  puts "scan: chain $index holds $length flops"
  incr index
}
close $report

# scan_en tree
buffer_tree $block [port_net $block scan_en] [[ord::get_db] findMaster $scan_enable_buffer] \
  $scan_enable_fanout $across $outward scan_enable_buffer
