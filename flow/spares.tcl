# Spare cell groups, placed by rule after the first global placement

# Members of one group: name, master and the tie cell that holds its inputs
set spare_mix {
  inv0  INVx1_ASAP7_75t_R   tielo
  inv1  INVx1_ASAP7_75t_R   tielo
  buf   BUFx2_ASAP7_75t_R   tielo
  nand0 NAND2x1_ASAP7_75t_R tielo
  nand1 NAND2x1_ASAP7_75t_R tielo
  nor0  NOR2x1_ASAP7_75t_R  tiehi
  nor1  NOR2x1_ASAP7_75t_R  tiehi
  aoi21 AOI21x1_ASAP7_75t_R tielo
  oai21 OAI21x1_ASAP7_75t_R tiehi
  aoi22 AOI22x1_ASAP7_75t_R tielo
  xor   XOR2x1_ASAP7_75t_R  tielo
  flop  SDFHx1_ASAP7_75t_R  tielo
  tiehi TIEHIx1_ASAP7_75t_R -
  tielo TIELOx1_ASAP7_75t_R -
}
set spare_tie_pins {tiehi H one tielo L zero}

set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [$block getDefUnits]

# Footprints
# The members stand side by side in two rows. Where that does not fit, as in
# the narrow strip of port buffers at the top's west edge, they stand in five
# rows no wider than the flop.
set spare_layouts {
  {{flop tiehi tielo inv0 inv1 buf} {nand0 nand1 nor0 nor1 aoi21 oai21 aoi22 xor}}
  {{flop} {xor aoi22 inv0} {aoi21 oai21 nand0 inv1} {nand1 nor0 nor1 buf} {tiehi tielo}}
}
set spare_masters {}
foreach {name master tie} $spare_mix {
  dict set spare_masters $name $master
}
set spare_widths {}
foreach layout $spare_layouts {
  set widest 0
  foreach members $layout {
    set width 0
    foreach member $members {
      incr width [[$db findMaster [dict get $spare_masters $member]] getWidth]
    }
    set widest [expr {max($widest, $width)}]
  }
  lappend spare_widths [expr {int(ceil(double($widest) / $site_width)) * $site_width}]
}

# Obstacles: fixed cells and blocks with their halo, placement blockages and
# the boxes of exclusive regions, listed under each row that they touch
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
set obstacle_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set grow_x [expr {[[$inst getMaster] isBlock] ? $halo_x : 0}]
  set grow_y [expr {[[$inst getMaster] isBlock] ? $halo_y : 0}]
  lappend obstacle_boxes [list [expr {[$box xMin] - $grow_x}] [expr {[$box yMin] - $grow_y}] \
    [expr {[$box xMax] + $grow_x}] [expr {[$box yMax] + $grow_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacle_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "INCLUSIVE"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend obstacle_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Rows by their lower edge
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_bottoms [lsort -integer [dict keys $rows_at]]

set obstacles {}
proc add_obstacle {box} {
  global obstacles row_bottoms row_height
  lassign $box x0 y0 x1 y1
  foreach bottom $row_bottoms {
    if {$bottom < $y1 && $y0 < $bottom + $row_height} {
      dict lappend obstacles $bottom $box
    }
  }
}
foreach box $obstacle_boxes {
  add_obstacle $box
}

proc spare_overlaps {x0 y0 x1 y1} {
  global obstacles row_height
  for {set bottom $y0} {$bottom < $y1} {incr bottom $row_height} {
    if {![dict exists $obstacles $bottom]} {
      continue
    }
    foreach box [dict get $obstacles $bottom] {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
        return 1
      }
    }
  }
  return 0
}

proc row_covers {y x0 x1} {
  if {![dict exists $::rows_at $y]} {
    return ""
  }
  foreach row [dict get $::rows_at $y] {
    lassign $row row_x0 row_x1 orient
    if {$row_x0 <= $x0 && $x1 <= $row_x1} {
      return $orient
    }
  }
  return ""
}

# Nearest free footprint of a layout to a point, searched outward over rows
# and sites
proc spare_site {x y layout} {
  global row_bottoms row_height site_width rows_at spare_layouts spare_widths
  set width [lindex $spare_widths $layout]
  set height [expr {[llength [lindex $spare_layouts $layout]] * $row_height}]
  set order {}
  foreach bottom $row_bottoms {
    set dy [expr {abs($bottom + $height / 2 - $y)}]
    if {$dy <= 15000} {
      lappend order [list $dy $bottom]
    }
  }
  set best {}
  foreach pair [lsort -integer -index 0 $order] {
    lassign $pair dy bottom
    if {[llength $best] && $dy >= [lindex $best 0]} {
      break
    }
    foreach row [dict get $rows_at $bottom] {
      lassign $row row_x0 row_x1 orient
      set start [expr {$x - $width / 2}]
      for {set step 0} {$step <= 15000} {incr step $site_width} {
        if {[llength $best] && $dy + $step >= [lindex $best 0] + $site_width} {
          break
        }
        foreach sign {1 -1} {
          set x0 [expr {$row_x0 + (($start + $sign * $step - $row_x0) / $site_width) * $site_width}]
          set x1 [expr {$x0 + $width}]
          set cost [expr {abs($x0 + $width / 2 - $x) + $dy}]
          if {[llength $best] && $cost >= [lindex $best 0]} {
            continue
          }
          set fits 1
          for {set level $bottom} {$level < $bottom + $height} {incr level $row_height} {
            if {[row_covers $level $x0 $x1] eq ""} {
              set fits 0
              break
            }
          }
          if {!$fits || [spare_overlaps $x0 $bottom $x1 [expr {$bottom + $height}]]} {
            continue
          }
          set best [list $cost $x0 $bottom $layout]
        }
      }
    }
  }
  return [lrange $best 1 3]
}

# The wide footprint where it fits, else the narrow one
proc spare_site_any {x y} {
  global spare_layouts
  for {set layout 0} {$layout < [llength $spare_layouts]} {incr layout} {
    set site [spare_site $x $y $layout]
    if {[llength $site]} {
      return $site
    }
  }
  return {}
}

# Logic cells that the groups must reach
# The first placement leaves a few cells over the blocks, which legalization
# moves off later. They are left out here, and the reach check on the final
# layout counts them where they land.
set block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend block_boxes [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
  }
}
set logic_centres {}
set over_blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside 0
  foreach {x0 y0 x1 y1} $block_boxes {
    if {$x0 < $x && $x < $x1 && $y0 < $y && $y < $y1} {
      set inside 1
      break
    }
  }
  if {$inside} {
    incr over_blocks
    continue
  }
  lappend logic_centres $x $y
}

# Where repair fills empty rows later, as in the top's columns, every row is
# covered too, at points 5 um apart along it and every 18 rows.
if {[info exists spare_cover_rows] && $spare_cover_rows} {
  set band 0
  foreach bottom $row_bottoms {
    if {$band % 18 == 0} {
      foreach row [dict get $rows_at $bottom] {
        lassign $row row_x0 row_x1 orient
        for {set x [expr {$row_x0 + 2500}]} {$x < $row_x1} {incr x 5000} {
          lappend logic_centres $x [expr {$bottom + $row_height / 2}]
        }
      }
    }
    incr band
  }
}

# Every signal port gets a buffer beside its pin when the cells are placed
# legally, after this step.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    lappend logic_centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set cell_count [expr {[llength $logic_centres] / 2}]
set reach [lrepeat $cell_count 1e12]

# Group creation
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set spare_groups {}
proc spare_group {x0 y0 layout} {
  global block db spare_mix spare_layouts spare_widths spare_tie_pins spare_groups clock_net scan_enable_net
  global row_height
  set index [llength $spare_groups]
  set members {}
  foreach {name master tie} $spare_mix {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$name]
    dict set members $name $inst
  }
  set nets {}
  foreach {tie pin value} $spare_tie_pins {
    set net [odb::dbNet_create $block spare_${index}_$value]
    [[dict get $members $tie] findITerm $pin] connect $net
    dict set nets $tie $net
  }
  foreach {name master tie} $spare_mix {
    set inst [dict get $members $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable_net }
        SI { }
        default { $iterm connect [dict get $nets $tie] }
      }
    }
  }
  set width [lindex $spare_widths $layout]
  set y $y0
  foreach row_members [lindex $spare_layouts $layout] {
    set orient [row_covers $y $x0 [expr {$x0 + $width}]]
    set x $x0
    foreach name $row_members {
      set inst [dict get $members $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if {$name ne "flop"} {
        $inst setDoNotTouch 1
      }
      incr x [[$inst getMaster] getWidth]
    }
    incr y $row_height
  }
  dict for {tie net} $nets {
    $net setDoNotTouch 1
  }
  add_obstacle [list $x0 $y0 [expr {$x0 + $width}] $y]
  lappend spare_groups [list [expr {$x0 + $width / 2}] [expr {($y0 + $y) / 2}]]
  return [lindex $spare_groups end]
}

proc spare_reach_update {x y} {
  global logic_centres reach
  set index 0
  foreach {cx cy} $logic_centres {
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < [lindex $reach $index]} {
      lset reach $index $distance
    }
    incr index
  }
}

# Lattice
# A group goes to the free footprint nearest to each lattice point that has
# logic within one pitch.
set radius [expr {round($spare_radius * $dbu)}]
set pitch [expr {round($spare_pitch * $dbu)}]
set core [$block getCoreArea]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set near 0
    foreach {cx cy} $logic_centres {
      if {abs($cx - $x) + abs($cy - $y) <= $pitch} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    set site [spare_site_any $x $y]
    if {![llength $site]} {
      continue
    }
    spare_reach_update {*}[spare_group {*}$site]
  }
}

# Cells still out of reach get a group of their own, farthest first
while {1} {
  set farthest -1
  set worst 0
  set index 0
  foreach distance $reach {
    if {$distance > $worst} {
      set worst $distance
      set farthest $index
    }
    incr index
  }
  if {$worst <= $radius} {
    break
  }
  set x [lindex $logic_centres [expr {2 * $farthest}]]
  set y [lindex $logic_centres [expr {2 * $farthest + 1}]]
  set site [spare_site_any $x $y]
  if {![llength $site]} {
    error "spares: no free footprint within 15 um of the cell at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  spare_reach_update {*}[spare_group {*}$site]
  if {[lindex $reach $farthest] > $radius} {
    error "spares: the cell at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] stays out of reach"
  }
}
puts "spares: $over_blocks cells over blocks left out"
puts "spares: [llength $spare_groups] groups, farthest logic cell [format %.1f [expr {$worst / double($dbu)}]] um from a group"
