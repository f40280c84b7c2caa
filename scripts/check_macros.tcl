# Macro and partition placement, orientation and keep-outs
set check_name macros
source [file join [file dirname [info script]] layout.tcl]

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Side of a macro that its signal pins are on, from their common centre
proc pin_side {inst} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [centre [box_of $iterm]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  if {!$count} {
    return ""
  }
  lassign [centre [box_of $inst]] mx my
  lassign [box_of $inst] x0 y0 x1 y1
  set dx [expr {($xs / $count - $mx) / ($x1 - $x0)}]
  set dy [expr {($ys / $count - $my) / ($y1 - $y0)}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx < 0 ? "west" : "east"}]
  }
  return [expr {$dy < 0 ? "south" : "north"}]
}

set core [core_box]
if {![llength $core]} {
  give_up "$level has no rows, so its core is unknown"
}
lassign $core core_x0 core_y0 core_x1 core_y1

# Bank macros
if {$level eq "vmu_bank"} {
  set data [instances_of $data_macro]
  set tags [instances_of $tag_macro]
  judge "$data_macro count" [llength $data] $data_macro_count [expr {[llength $data] == $data_macro_count}]
  judge "$tag_macro count" [llength $tags] $tag_macro_count [expr {[llength $tags] == $tag_macro_count}]

  # Data macros at the west and east edges of the core, pins facing in
  set found {}
  foreach inst $data {
    lassign [box_of $inst] x0 y0 x1 y1
    set west [um [expr {$x0 - $core_x0}]]
    set east [um [expr {$core_x1 - $x1}]]
    if {$west <= $macro_edge_distance_max} {
      set edge west
      set inward east
      set distance $west
    } elseif {$east <= $macro_edge_distance_max} {
      set edge east
      set inward west
      set distance $east
    } else {
      report "[$inst getName] edge" "[fmt [expr {min($west, $east)}]] um in" "<= $macro_edge_distance_max um" MISS
      continue
    }
    lappend found $edge
    judge "[$inst getName] edge" "$edge [fmt $distance]" "<= $macro_edge_distance_max um" 1
    set side [pin_side $inst]
    judge "[$inst getName] pins" "[$inst getOrient] $side" "face $inward" [expr {$side eq $inward}]
  }
  judge "data macro edges" [join [lsort $found] ,] "east,west" [expr {[lsort $found] eq {east west}}]

  # A mirrored copy needs an even number of rows to keep the same rail on both
  # outer edges.
  set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [expr {double($core_y1 - $core_y0) / $site_height}]
  judge core_rows [fmt $rows 1] even \
    [expr {abs($rows - round($rows)) < 0.01 && int(round($rows)) % 2 == 0}]
}

# Bank copies: unmirrored above the spine, mirrored about x below it
if {$level eq "ormer_vmu"} {
  set banks [instances_of vmu_bank]
  if {[llength $banks] != 4} {
    unreadable "vmu_bank count" "found [llength $banks] vmu_bank instances, not 4"
  }
  set heights {}
  foreach inst $banks {
    lappend heights [lindex [centre [box_of $inst]] 1]
  }
  set heights [lsort -real $heights]
  set spine [expr {([lindex $heights 1] + [lindex $heights 2]) / 2}]
  foreach inst $banks {
    if {[lindex [centre [box_of $inst]] 1] > $spine} {
      set expected $bank_orient_north
      set side north
    } else {
      set expected $bank_orient_south
      set side south
    }
    judge "[$inst getName] orient" "[$inst getOrient] ($side)" $expected [expr {[$inst getOrient] eq $expected}]
  }
}

# Keep-outs around the memory macros
set macros [concat [instances_of $data_macro] [instances_of $tag_macro]]
if {$level eq "vmu_access"} {
  judge "memory macro count" [llength $macros] 0 [expr {[llength $macros] == 0}]
}
if {![llength $macros]} {
  note keep-outs "no memory macros at this level"
} else {
  set settings [read_settings]
  if {![dict exists $settings macro_halo]} {
    give_up "the flow settings of $level give no macro_halo"
  }
  lassign [dict get $settings macro_halo] halo_x halo_y
  judge "macro_halo setting" "$halo_x $halo_y" "> 0" [expr {$halo_x > 0 && $halo_y > 0}]
  set halo_x [expr {round($halo_x * $units)}]
  set halo_y [expr {round($halo_y * $units)}]
  set keepouts {}
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend keepouts [list [$inst getName] \
      [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]]
  }
  set rows_inside {}
  foreach row [$block getRows] {
    set box [box_of $row]
    foreach keepout $keepouts {
      if {[overlaps $box [lindex $keepout 1]]} {
        lappend rows_inside "[$row getName] in [lindex $keepout 0]"
      }
    }
  }
  judge "rows in keep-outs" [llength $rows_inside] 0 [expr {![llength $rows_inside]}]
  if {[llength $rows_inside]} {
    puts "         [lrange $rows_inside 0 4]"
  }

  # Global placement leaves cells off the rows and over the keep-outs until
  # they are legalized, so cells are held to the keep-outs only once every
  # cell sits on a row.
  set row_heights {}
  foreach row [$block getRows] {
    dict set row_heights [lindex [box_of $row] 1] 1
  }
  set cells_inside {}
  set off_row 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [box_of $inst]
    if {![dict exists $row_heights [lindex $box 1]]} {
      incr off_row
    }
    foreach keepout $keepouts {
      if {[overlaps $box [lindex $keepout 1]]} {
        lappend cells_inside "[$inst getName] in [lindex $keepout 0]"
      }
    }
  }
  if {$off_row} {
    note "cells in keep-outs" "[llength $cells_inside], not judged: $off_row cells off the rows"
  } else {
    judge "cells in keep-outs" [llength $cells_inside] 0 [expr {![llength $cells_inside]}]
    if {[llength $cells_inside]} {
      puts "         [lrange $cells_inside 0 4]"
    }
  }
}

finish
