# Outline, utilization and channels between partitions
set check_name outline
source [file join [file dirname [info script]] layout.tcl]

set die [corners [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set core [core_box]
if {![llength $core]} {
  give_up "$level has no rows, so its core is unknown"
}
lassign $core core_x0 core_y0 core_x1 core_y1

# Utilization
if {$level in $partitions} {
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[logic_cell $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
  note cell_area_um2 [fmt $cell_area 0]
  note macro_area_um2 [fmt $macro_area 0]
  note core_area_um2 [fmt $core_area 0]
  set target [dict get $utilization_target $level]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  judge utilization_pct [fmt $utilization 1] "$target +/- $utilization_tolerance" \
    [expr {abs($utilization - $target) <= $utilization_tolerance}]
}

# Die and aspect ratio
if {$level eq "ormer_vmu"} {
  set width [um [expr {$die_x1 - $die_x0}]]
  set height [um [expr {$die_y1 - $die_y0}]]
  foreach item {die_width_um die_height_um} measured [list $width $height] target $die_target {
    set low [expr {$target * (1 - $die_tolerance_pct / 100.0)}]
    set high [expr {$target * (1 + $die_tolerance_pct / 100.0)}]
    judge $item [fmt $measured 1] "$target +/- $die_tolerance_pct%" \
      [expr {$measured >= $low && $measured <= $high}]
  }
  lassign $aspect_ratio_range ratio_low ratio_high
  set ratio [expr {$width / $height}]
  judge aspect_ratio [fmt $ratio] "$ratio_low to $ratio_high" \
    [expr {$ratio >= $ratio_low && $ratio <= $ratio_high}]
}

# Plain channels between the bank columns
if {$level eq "ormer_vmu"} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vmu_bank"} {
      lappend banks [box_of $inst]
    }
  }
  if {[llength $banks] != 4} {
    unreadable bank_count "found [llength $banks] vmu_bank instances, not 4"
  }
  set die_middle [expr {($die_y0 + $die_y1) / 2}]
  set channels 0
  foreach first $banks {
    foreach second $banks {
      lassign $first ax0 ay0 ax1 ay1
      lassign $second bx0 by0 bx1 by1
      if {$ax1 > $bx0 || $ay1 <= $by0 || $by1 <= $ay0} {
        continue
      }
      set side [expr {($ay0 + $ay1) / 2 > $die_middle ? "north" : "south"}]
      set gap [um [expr {$bx0 - $ax1}]]
      judge "channel_um $side" [fmt $gap] "<= $channel_width_max" [expr {$gap <= $channel_width_max}]
      incr channels
    }
  }
  if {$channels != 2} {
    unreadable channel_count "found $channels channels between bank columns, not 2"
  }
}

finish
