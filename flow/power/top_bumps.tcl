# Bump sites: supply pins on the M9 straps one bump pitch apart and every
# bump pitch along them, VSS half a pitch from VDD. The list of feed points
# goes to IR analysis.

set units [[ord::get_db_tech] getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set pitch [expr {round($bump_pitch * $units)}]
set length [expr {round($bump_length * $units)}]
set die [$block getDieArea]
set sites [open $out/bumps.txt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set phase [expr {$net_name eq "VDD" ? 0 : $pitch / 2}]
  set straps [lsort -integer -index 0 $straps]
  set first [lindex $straps 0 0]
  foreach strap $straps {
    lassign $strap x1 x2 y1 y2
    if {($x1 - $first) % $pitch == 0} {
      for {set y [expr {[$die yMin] + $pitch / 4 + $phase}]} {$y + $length < $y2} {incr y $pitch} {
        if {$y < $y1} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 $x1 $y $x2 [expr {$y + $length}]
        $bpin setPlacementStatus FIRM
        # One feed point for each strap width along the pad, so that the
        # analysis feeds the whole pad and not one square of it
        set width [expr {$x2 - $x1}]
        for {set point [expr {$y + $width / 2}]} {$point < $y + $length} {incr point $width} {
          puts $sites [format "%s M9 %.3f %.3f" $net_name \
            [expr {($x1 + $x2) / 2.0 / $units}] [expr {double($point) / $units}]]
        }
      }
    }
  }
}
close $sites
