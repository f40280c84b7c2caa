# Blocks: the access partition on the west side, the banks in two rows
# around the spine

set banks {}
set access {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    vmu_bank {
      lappend banks [list [$inst getName] $inst]
    }
    vmu_access {
      lappend access $inst
    }
  }
}
if {[llength $banks] != 4 || [llength $access] != 1} {
  error "expected 4 vmu_bank and 1 vmu_access blocks, found [llength $banks] and [llength $access]"
}

# Places one block, and fails the stage with the reason where it cannot stand.
proc place_block {name location orient} {
  if {[catch {place_macro -macro_name $name -location $location -orientation $orient -exact} message]} {
    error "macro fault: $name cannot stand at $location: $message"
  }
}

place_block [$access getName] $access_origin R0

# Banks in name order: west column north then south, then the east column.
# The north row stands as drawn, with its pins on its south edge. The south
# row is mirrored about x so that its pins face north, into the spine.
set index 0
foreach pair [lsort -dictionary -index 0 $banks] {
  set column [lindex $bank_columns [expr {$index / 2}]]
  set row [expr {$index % 2 == 0 ? 1 : 0}]
  set orient [expr {$row ? "R0" : "MX"}]
  place_block [lindex $pair 0] [list $column [lindex $bank_rows $row]] $orient
  incr index
}
