# Bank macros: data arrays at the side edges, tag arrays in the middle by the pins

proc instances_of {master_name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set found {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend found [lindex $pair 1]
  }
  return $found
}

# Places a macro with its lower left corner at x y on the site grid, then
# shifts it so that its M4 signal pins sit on M4 tracks.
proc place_on_tracks {inst x y orient} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set site 0.054
  set x [expr {round($x / $site) * $site}]
  if {[catch {place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact} message]} {
    error "macro fault: [$inst getName] cannot stand at $x $y: $message"
  }
  set pitch [expr {round(0.048 * $units)}]
  set offset [expr {round(0.012 * $units)}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set shift [expr {($offset - $centre) % $pitch}]
    if {$shift > $pitch / 2} {
      set shift [expr {$shift - $pitch}]
    }
    set origin [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $origin 0] [expr {[lindex $origin 1] + $shift}]
    break
  }
  $inst setPlacementStatus FIRM
}

lassign $core_area core_left core_bottom core_right core_top
set core_middle [expr {($core_left + $core_right) / 2.0}]

# Data macros
# Both stand flush with the far edge of the core, so that their address pins
# (at the top of an unturned macro) come down towards the tag macros and the
# spine. The west one is turned half round to face its pins east.
set data [instances_of $data_macro]
if {[llength $data] != 2} {
  error "expected 2 $data_macro instances, found [llength $data]"
}
set data_master [[lindex $data 0] getMaster]
set data_width [expr {[$data_master getWidth] / double($units)}]
set data_height [expr {[$data_master getHeight] / double($units)}]
set data_bottom [expr {$core_top - $data_height}]
place_on_tracks [lindex $data 0] $core_left $data_bottom R180
place_on_tracks [lindex $data 1] [expr {$core_right - $data_width}] $data_bottom MX

# Tag macros
# Two columns with their pins facing a channel in the middle, where the way
# compare drives the data macro address.
set tags [instances_of $tag_macro]
if {[llength $tags] != 4} {
  error "expected 4 $tag_macro instances, found [llength $tags]"
}
set tag_master [[lindex $tags 0] getMaster]
set tag_width [expr {[$tag_master getWidth] / double($units)}]
set tag_height [expr {[$tag_master getHeight] / double($units)}]
set tag_west [expr {$core_middle - $tag_column_gap / 2 - $tag_width}]
set tag_east [expr {$core_middle + $tag_column_gap / 2}]
set tag_rows [list [expr {$core_bottom + $tag_edge_offset}] \
  [expr {$core_bottom + $tag_edge_offset + $tag_height + $tag_row_gap}]]
foreach inst $tags index {0 1 2 3} {
  set row [lindex $tag_rows [expr {$index / 2}]]
  if {$index % 2 == 0} {
    place_on_tracks $inst $tag_west $row R180
  } else {
    place_on_tracks $inst $tag_east $row MX
  }
}
