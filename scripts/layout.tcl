# Shared reading and reporting for the floorplan, scan and Vt checks

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/targets.tcl

set figure_count 0
set misses {}

proc report {item measured target verdict} {
  global check_name level figure_count misses
  incr figure_count
  if {$verdict ne "ok"} {
    set verdict MISS
    lappend misses $item
  }
  puts [format "%-8s %-10s %-34s %-22s %-26s %s" $check_name $level $item $measured $target $verdict]
}

proc note {item measured} {
  global check_name level
  puts [format "%-8s %-10s %-34s %s" $check_name $level $item $measured]
}

proc judge {item measured target passed} {
  report $item $measured $target [expr {$passed ? "ok" : "MISS"}]
}

proc unreadable {item reason} {
  report $item unreadable - MISS
  puts "         $reason"
}

proc finish {} {
  global check_name level figure_count misses
  if {$figure_count == 0} {
    unreadable figures "nothing was measured"
  }
  if {[llength $misses]} {
    puts "$check_name $level: [llength $misses] of $figure_count figures missed"
    exit 1
  }
  puts "$check_name $level: all $figure_count figures met"
  exit 0
}

proc give_up {reason} {
  global check_name
  puts "$check_name: $reason"
  exit 1
}

proc um {dbu} {
  global units
  return [expr {double($dbu) / $units}]
}

proc fmt {value {digits 2}} {
  return [format "%.${digits}f" $value]
}

# Layout
if {![info exists ::env(CHECK_DEF)] || $::env(CHECK_DEF) eq ""} {
  give_up "CHECK_DEF names no DEF"
}
set def_file $::env(CHECK_DEF)
if {![file readable $def_file]} {
  give_up "cannot read $def_file"
}

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  give_up "neither PLATFORM_DIR nor FLOW_HOME is set"
}
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [list $data_macro $tag_macro] {
  lappend lef_files $platform/lef/$macro.lef
}
if {[info exists ::env(CHECK_LEFS)]} {
  lappend lef_files {*}$::env(CHECK_LEFS)
}
foreach lef $lef_files {
  if {![file readable $lef]} {
    give_up "cannot read $lef"
  }
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no design in $def_file"
}
set level [$block getName]
if {$level ni $levels} {
  give_up "$def_file holds $level, which is none of $levels"
}
set units [$block getDefUnits]

# Flow settings of this level, read in an interpreter of their own
proc read_settings {} {
  global level script_dir
  if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    set file $::env(CHECK_SETTINGS)
  } else {
    set file [file normalize $script_dir/../flow/settings/$level.tcl]
  }
  if {![file readable $file]} {
    give_up "cannot read the flow settings $file"
  }
  set reader [interp create]
  $reader eval [list source $file]
  set settings {}
  foreach name [$reader eval {info globals}] {
    if {[$reader eval [list array exists $name]]} {
      continue
    }
    dict set settings $name [$reader eval [list set $name]]
  }
  interp delete $reader
  return $settings
}

# Core area as the bounding box of the rows, which are cut around macros
proc core_box {} {
  global block
  set rows [$block getRows]
  if {![llength $rows]} {
    return {}
  }
  set box [[lindex $rows 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc box_of {object} {
  return [corners [$object getBBox]]
}

# Standard cells that synthesis or the flow placed for logic: no taps,
# end caps, fillers or decaps
proc logic_cell {master} {
  if {[$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  foreach pattern {TAPCELL* FILLER* DECAP*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Edge of an outline that a box lies on, or the nearest one
proc nearest_edge {box outline} {
  lassign $box x0 y0 x1 y1
  lassign $outline ox0 oy0 ox1 oy1
  set distances [list \
    west [expr {$x0 - $ox0}] \
    east [expr {$ox1 - $x1}] \
    south [expr {$y0 - $oy0}] \
    north [expr {$oy1 - $y1}]]
  set best {}
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $edge $distance]
    }
  }
  return $best
}

# A cell with one signal input and one signal output passes the chain on.
proc repeater_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  set inputs 0
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {set output [$mterm getName]}
    }
  }
  if {$inputs != 1 || $output eq ""} {
    return ""
  }
  return [$inst findITerm $output]
}
