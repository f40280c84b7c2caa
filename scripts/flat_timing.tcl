# Flat timing of the top with each partition's own netlist and parasitics

set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
source [file join [file dirname [info script]] flat_session.tcl]

# Parasitic coverage
# A driver counts as annotated when any piece of its net across the levels
# has parasitics, so each level's nets are held to the nets of its own file.
# The nets of one copy stand for every copy of a partition, which reads the
# same file. A net with fewer than two pins, a port counting as one, has no
# wire and needs none.
proc spef_nets {path} {
  set names {}
  set map {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set net [lindex [split $line] 1]
      if {[dict exists $map $net]} {
        set net [dict get $map $net]
      }
      dict set names [string map {\\ {}} $net] 1
    } elseif {[regexp {^\*(\d+) (\S+)} $line -> index name]} {
      dict set map *$index $name
    }
  }
  close $file
  return $names
}

proc unannotated_nets {pattern prefix spef} {
  set annotated [spef_nets $spef]
  set ports {}
  foreach pin [get_pins -quiet $pattern] {
    dict set ports [get_full_name $pin] 1
  }
  set missing {}
  foreach net [get_nets -quiet $pattern] {
    set name [get_full_name $net]
    if {[dict exists $annotated [string map {\\ {}} [string range $name [string length $prefix] end]]]} {
      continue
    }
    set pins [llength [get_pins -quiet -of_objects $net]]
    if {[dict exists $ports $name] || [llength [get_ports -quiet -of_objects $net]]} {
      incr pins
    }
    if {$pins >= 2} {
      lappend missing $name
    }
  }
  return $missing
}

set unannotated_top [unannotated_nets * "" $::env(FLAT_SPEF_$top)]
set unannotated_partitions {}
dict for {partition names} $copies_of {
  set copy [lindex $names 0]
  lappend unannotated_partitions {*}[unannotated_nets $copy/* $copy/ $::env(FLAT_SPEF_$partition)]
}
set file [open $out/unannotated.rpt w]
puts $file [join [concat $unannotated_partitions $unannotated_top] "\n"]
close $file

# Unconstrained endpoints
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
set file [open $out/unconstrained.rpt w]
puts $file $unconstrained
close $file
set unconstrained_count 0
foreach line [split $unconstrained "\n"] {
  if {[regexp {^\s+\S} $line]} {
    incr unconstrained_count
  }
}

# Setup and hold
report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count $path_count -fields {slew cap fanout} -digits 1 > $out/hold.rpt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set worst {}
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$path ne ""} {
    lappend worst [format "%-6s %-3s worst %-5s %8.1f ps  %s -> %s" $mode $corner $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Summary
set failures {}
if {$setup_wns < 0} {
  lappend failures "setup slack [format %.1f $setup_wns] ps"
}
if {$hold_wns < 0} {
  lappend failures "hold slack [format %.1f $hold_wns] ps"
}
if {[llength $unannotated_partitions]} {
  lappend failures "[llength $unannotated_partitions] partition nets without parasitics"
}
if {[llength $unannotated_top]} {
  lappend failures "[llength $unannotated_top] top nets without parasitics"
}
set verdict [expr {[llength $failures] ? "FAIL" : "pass"}]
set row [format "%-6s %-3s %8.1f %9.1f %6d %8.1f %9.1f %6d %8d %7d %7d  %s" \
  $mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing $unconstrained_count \
  [llength $unannotated_partitions] [llength $unannotated_top] $verdict]
set file [open $out/summary.txt w]
puts $file $row
close $file
set file [open $out/worst.txt w]
puts $file [join $worst "\n"]
close $file

# Slacks in ps, failing endpoints, unconstrained endpoints, and nets without
# parasitics in the partitions and at the top
puts "mode   cor  setup_ps    tns_ps failed  hold_ps  hold_tns failed unconstr part_no  top_no  verdict"
puts $row
puts [join $worst "\n"]
foreach pin [lrange [concat $unannotated_partitions $unannotated_top] 0 9] {
  puts "no parasitics: $pin"
}
if {[llength $failures]} {
  error "flat timing $mode $corner: [join $failures {, }]"
}
