# Share of SLVT cells at this level
set check_name vt
source [file join [file dirname [info script]] layout.tcl]

set counts {}
foreach {vt pattern} $vt_suffixes {
  dict set counts $vt 0
}
set unknown {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![logic_cell $master]} {
    continue
  }
  incr cells
  set name [$master getName]
  set found ""
  foreach {vt pattern} $vt_suffixes {
    if {[string match $pattern $name]} {
      set found $vt
      break
    }
  }
  if {$found eq ""} {
    dict set unknown $name 1
  } else {
    dict incr counts $found
  }
}
if {!$cells} {
  give_up "$level has no standard cells"
}

note cells $cells
foreach {vt pattern} $vt_suffixes {
  note "[string tolower $vt]_cells" [dict get $counts $vt]
}
judge "cells of unknown Vt" [dict size $unknown] 0 [expr {![dict size $unknown]}]
if {[dict size $unknown]} {
  puts "         [lrange [dict keys $unknown] 0 9]"
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
judge slvt_pct [fmt $share 1] "<= $slvt_share_max" [expr {$share <= $slvt_share_max}]

finish
