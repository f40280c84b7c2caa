# Read the SDC and fail on any object query that matches nothing

set unmatched_queries {}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $query_commands {
  rename $command strict_$command
  proc $command {args} [string map [list COMMAND $command] {
    set objects [strict_COMMAND {*}$args]
    if {"-quiet" in $args} {
      return $objects
    }
    if {"-of_objects" in $args || "-filter" in $args || [string match -* [lindex $args end]]} {
      if {![llength $objects]} {
        lappend ::unmatched_queries "COMMAND $args"
      }
      return $objects
    }
    set options [lrange $args 0 end-1]
    foreach name [lindex $args end] {
      if {![llength [strict_COMMAND -quiet {*}$options $name]]} {
        lappend ::unmatched_queries "COMMAND $name"
      }
    }
    return $objects
  }]
}

read_sdc $::env(FLOW_SDC)

foreach command $query_commands {
  rename $command {}
  rename strict_$command $command
}
if {[llength $unmatched_queries]} {
  foreach query $unmatched_queries {
    puts "unmatched SDC query: $query"
  }
  error "[llength $unmatched_queries] SDC queries match nothing in [file tail $::env(FLOW_SDC)]"
}

# Partition budgets at the top
if {[info exists budget_partitions] && [llength $budget_partitions]} {
  source [file join [file dirname [info script]] partition_budgets.tcl]
}
