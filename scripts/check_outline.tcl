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
# The outline is sized for the starting utilization, which counts the cells of
# the synthesized netlist, before scan flops, buffers and taps. The placed
# figure is printed beside it.
if {$level in $partitions} {
  set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
  set placed_area 0
  set macro_area 0
  set spare_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[logic_cell $master]} {
      set placed_area [expr {$placed_area + $area}]
      if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
      }
    }
  }

  set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : ""}]
  if {$netlist eq "" || ![file readable $netlist]} {
    unreadable starting_utilization_pct "no synthesized netlist at '$netlist'"
  } else {
    set synth_area 0
    set synth_cells 0
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
      if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> name]} {
        continue
      }
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL" || [$master isBlock] || ![logic_cell $master]} {
        continue
      }
      set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr synth_cells
    }
    close $channel
    if {$synth_cells == 0} {
      unreadable starting_utilization_pct "no cell of the kit found in $netlist"
    } else {
      note synthesized_cells $synth_cells
      note synthesized_cell_area_um2 [fmt $synth_area 0]
      note spare_cell_area_um2 [fmt $spare_area 0]
      note macro_area_um2 [fmt $macro_area 0]
      note core_area_um2 [fmt $core_area 0]
      set target [dict get $utilization_target $level]
      # The flow adds the spares to the synthesized cells, so they count
      # from the start.
      set utilization [expr {100.0 * ($synth_area + $spare_area + $macro_area) / $core_area}]
      judge starting_utilization_pct [fmt $utilization 1] "$target +/- $utilization_tolerance" \
        [expr {abs($utilization - $target) <= $utilization_tolerance}]
    }
  }
  note placed_utilization_pct [fmt [expr {100.0 * ($placed_area + $macro_area) / $core_area}] 1]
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
