# Routing layers that the flow settings give this level
set check_name layers
source [file join [file dirname [info script]] layout.tcl]

set tech [ord::get_db_tech]
set limit [dict get $signal_top_layer $level]
set limit_level [[$tech findLayer $limit] getRoutingLevel]

set settings [read_settings]
foreach name $layer_settings {
  if {![dict exists $settings $name]} {
    unreadable $name "the flow settings of $level have no $name"
    continue
  }
  set value [dict get $settings $name]
  set top [lindex [split $value -] end]
  set layer [$tech findLayer $top]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    unreadable $name "$value names no routing layer"
    continue
  }
  judge $name $value "up to $limit" [expr {[$layer getRoutingLevel] <= $limit_level}]
}

finish
