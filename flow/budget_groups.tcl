# Port budgets of a partition's constraints

# Each budget is one group. The file runs in an interpreter of its own, where
# the two delay commands record their ports and maximum, the clock commands
# their period and setup uncertainty, and every other command does nothing.
# A minimum alone, such as the -18 ps on the lane inputs, is no budget and is
# left out. The result is a dict of period, uncertainty and groups, each
# group a list of direction, clock, budget and port patterns.
proc budget_groups {sdc} {
  set reader [interp create]
  $reader eval {
    set groups {}
    set period 0
    set uncertainty 0
    proc unknown {args} {}
    proc source {args} {}
    proc get_ports {patterns} {
      return $patterns
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc create_clock {args} {
      set ::period [lindex $args [expr {[lsearch $args -period] + 1}]]
    }
    proc set_clock_uncertainty {args} {
      if {[lsearch $args -setup] >= 0} {
        set ::uncertainty [lindex $args [expr {[lsearch $args -setup] + 1}]]
      }
    }
    proc record {direction args} {
      set maximum [lsearch $args -max]
      if {$maximum < 0} {
        return
      }
      set clock ""
      if {[lsearch $args -clock] >= 0} {
        set clock [lindex $args [expr {[lsearch $args -clock] + 1}]]
      }
      lappend ::groups [list $direction $clock [lindex $args $maximum+1] [lindex $args end]]
    }
    proc set_input_delay {args} {
      record input {*}$args
    }
    proc set_output_delay {args} {
      record output {*}$args
    }
  }
  set stream [open $sdc]
  $reader eval [read $stream]
  close $stream
  set result [$reader eval {dict create period $period uncertainty $uncertainty groups $groups}]
  interp delete $reader
  return $result
}
