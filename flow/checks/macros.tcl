# Macro legality: placed, inside the core, on the grid, no overlap

set macro_faults {}
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is not fixed ([$inst getPlacementStatus])"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[$first getName] overlaps [$second getName]"
    }
  }
}
foreach fault $macro_faults {
  puts "macro fault: $fault"
}
if {[llength $macro_faults]} {
  error "[llength $macro_faults] macro placement faults"
}
puts "macros: [llength $macros] placed legally"
