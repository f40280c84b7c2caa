# Clock arrival at a partition's port registers against its mean arrival

set platform $::env(PLATFORM_DIR)
set corner $::env(SKEW_CORNER)
set mode $::env(SIGNOFF_MODE)
set level $::env(SKEW_LEVEL)
set out $::env(SKEW_OUT)
file mkdir $out

source [file join [file dirname [info script]] kit_views.tcl]

# Liberty of one corner
read_kit_liberty $platform $corner

# Routed database and its parasitics
# A layout can also come as DEF, which needs the kit's LEF first.
set database [readable $::env(SKEW_DB)]
if {[file extension $database] eq ".def"} {
  read_kit_lefs $platform
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "the database holds [$block getName], not $level"
}
read_spef [readable $::env(SKEW_SPEF)]
set ::clock_tree_built 1
read_sdc [readable $::env(SKEW_SDC)]
set_propagated_clock [all_clocks]

# Register arrivals
# The arrival of a register is the middle of its early and late rising edge,
# and clock gates and macros are no registers here.
proc is_register {cell} {
  if {[get_property $cell is_macro]} {
    return 0
  }
  return [expr {![string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]}]
}

set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set arrival {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![is_register $cell]} {
    continue
  }
  dict set arrival [get_full_name $cell] [mid_arrival $pin]
}
if {![dict size $arrival]} {
  error "no register of $level is clocked by [get_name $clock]"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
set bar [expr {max(0.05 * $period, 30.0)}]

# Registers behind each port group
# A group is the first word of the port names (req_, lane0_, scan_). Input
# registers take a port in their data cone, output registers drive one.
proc port_group {name} {
  if {[regexp {^[a-z]+_n$} $name]} {
    return $name
  }
  set word [lindex [split $name _] 0]
  return [expr {$word eq $name ? $name : "${word}_"}]
}

set clock_ports [lmap source [get_property $clock sources] { get_full_name $source }]
set ports_of {}
foreach direction {in out} {
  foreach port [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      dict lappend ports_of [port_group $name] $direction $port
    }
  }
}

set report [open $out/port_skew.rpt w]
set header [format "%-8s %-4s %-3s %9s %9s %9s %9s  %s" group side cor registers worst_ps limit_ps mean_ps register]
puts $header
puts $report $header
set failed {}
set worst_overall 0.0
dict for {group entries} $ports_of {
  foreach direction {in out} {
    set ports {}
    foreach {side port} $entries {
      if {$side eq $direction} {
        lappend ports $port
      }
    }
    if {![llength $ports]} {
      continue
    }
    if {$direction eq "in"} {
      set pins [get_fanout -from $ports -endpoints_only]
    } else {
      set pins [get_fanin -to $ports -startpoints_only]
    }
    set registers {}
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $arrival $name]} {
        dict set registers $name [expr {abs([dict get $arrival $name] - $mean)}]
      }
    }
    if {![dict size $registers]} {
      continue
    }
    set worst_register [lindex [lsort -real -decreasing -stride 2 -index 1 $registers] 0]
    set worst [dict get $registers $worst_register]
    set worst_overall [expr {max($worst_overall, $worst)}]
    set line [format "%-8s %-4s %-3s %9d %9.1f %9.1f %9.1f  %s" $group $direction $corner \
      [dict size $registers] $worst $bar $mean $worst_register]
    if {$worst > $bar} {
      append line "  OVER"
      lappend failed "$group $direction"
    }
    puts $line
    puts $report $line
  }
}
close $report

set file [open $out/summary.txt w]
puts $file [format "%-10s %-6s %-3s %7.1f %7.1f %7.1f %s" $level $mode $corner $mean $worst_overall $bar \
  [expr {[llength $failed] ? "FAIL" : "pass"}]]
close $file
if {[llength $failed]} {
  error "port skew of $level $mode $corner over [format %.1f $bar] ps at [join $failed {, }]"
}
