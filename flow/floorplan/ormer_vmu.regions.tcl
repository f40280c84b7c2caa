# Regions for the stations and the response arbiter, made after the scan
# flop swap, which replaces the flops

# Left free, the placer spread a return station 200 um into the spine, and
# the response arbiter sat in the crossbar column, 200 um from the east banks
# whose grant loop it closes. Each gets a region found from the placed blocks
# and their pins. The request stations stay free: in regions at the bank edges
# they took the spine's tracks, and global routing overflowed there.
proc pin_box {inst patterns} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
  }
  if {![llength $xs]} {
    error "no pin of [$inst getName] matches $patterns"
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc station_region {name box members {others ""}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value)} }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[string match $members $inst_name] && ![string match $others $inst_name]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "region $name has no member"
  }
  puts "region $name: $count cells in [lmap value $box { format %.1f [expr {$value / 1000.0}] }]"
}

set dbu [$block getDbUnitsPerMicron]
set halo_dbu [expr {round([lindex $macro_halo 0] * $dbu)}]

# Return stations beside the access partition's east edge, over the span of its return pins
lassign [pin_box $access {ret* vret*}] - low - high
set east [[$access getBBox] xMax]
station_region return_stations \
  [list [expr {$east + $halo_dbu}] [expr {$low - 5 * $dbu}] [expr {$east + $halo_dbu + $return_station_width * $dbu}] [expr {$high + 5 * $dbu}]] \
  u_response_crossbar.* *u_arbiter*

# The spine between the bank rows
set bank_insts [lmap pair [lsort -dictionary -index 0 $banks] { lindex $pair 1 }]
set spine_low [expr {[[[lindex $bank_insts 1] getBBox] yMax] + $halo_dbu}]
set spine_high [expr {[[[lindex $bank_insts 0] getBBox] yMin] - $halo_dbu}]
set spine_middle [expr {($spine_low + $spine_high) / 2}]

# Response arbiter midway between the two bank columns' response pins, so
# that the grant loop to an east bank and to a west bank is about as long
lassign [pin_box [lindex $bank_insts 0] {rsp_*}] west_low - west_high -
lassign [pin_box [lindex $bank_insts 2] {rsp_*}] east_low - east_high -
set middle [expr {($west_low + $west_high + $east_low + $east_high) / 4}]
set half [expr {$response_arbiter_size * $dbu / 2}]
station_region response_arbiter \
  [list [expr {$middle - $half}] [expr {$spine_middle - $half}] [expr {$middle + $half}] [expr {$spine_middle + $half}]] \
  u_response_crossbar.*u_arbiter*
