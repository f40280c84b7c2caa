# Worst setup paths of one level, or of the flat unit, at the slow corner in
# func, one path for each endpoint, for the timing record of a speed grade.
# The period comes from CLK_PERIOD_PS, as for every reader of the constraints.
#
#   PATHS_SCOPE    level (one level's own netlist and parasitics; a top links
#                  its partitions to their timing views) or flat (every
#                  level's netlist, as flat timing reads them)
#   PATHS_OUT      folder for paths.rpt and summary.txt
#   PATHS_COUNT    endpoints to report (default 3000)
#   level:  PATHS_NETLIST, PATHS_SPEF, PATHS_SDC, PATHS_TOP, and for a top
#           PATHS_VIEWS, the partitions' SS Liberty views
#   flat:   the FLAT_* variables of scripts/flat_session.tcl
#
# paths.rpt is the path report that scripts/grade_paths.py sorts into classes;
# summary.txt gives WNS, TNS and the failing endpoints. A missing file, a
# failed link or an empty report stops the script with an error.

set out $::env(PATHS_OUT)
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 3000}]
set ::env(SIGNOFF_MODE) func
file mkdir $out

if {$::env(PATHS_SCOPE) eq "flat"} {
  set ::env(FLAT_CORNER) SS
  set ::env(FLAT_OUT) $out
  source [file join [file dirname [info script]] flat_session.tcl]
} elseif {$::env(PATHS_SCOPE) eq "level"} {
  set platform $::env(PLATFORM_DIR)
  source [file join [file dirname [info script]] kit_views.tcl]
  read_kit_liberty $platform SS
  foreach view [expr {[info exists ::env(PATHS_VIEWS)] ? $::env(PATHS_VIEWS) : ""}] {
    read_liberty [readable $view]
  }
  read_verilog [readable $::env(PATHS_NETLIST)]
  link_design $::env(PATHS_TOP)
  read_spef [readable $::env(PATHS_SPEF)]
  set ::clock_tree_built 1
  read_sdc [readable $::env(PATHS_SDC)]
  set_propagated_clock [all_clocks]
} else {
  error "PATHS_SCOPE must be level or flat"
}

set period [get_property [get_clocks clk] period]
set ends [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
set timed 0
set failing 0
set tns 0.0
foreach end $ends {
  set slack [$end slack]
  if {$slack >= 1e29} {
    continue
  }
  incr timed
  if {$slack < 0} {
    incr failing
    set tns [expr {$tns + $slack}]
  }
}
if {$timed == 0} {
  error "no timed setup endpoint"
}
set summary [open $out/summary.txt w]
puts $summary "period_ps [format %.1f $period]"
puts $summary "wns_ps [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]"
puts $summary "tns_ps [format %.1f [sta::time_sta_ui $tns]]"
puts $summary "failing_endpoints $failing"
puts $summary "timed_endpoints $timed"
close $summary

report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pins} -digits 1 > $out/paths.rpt
puts "grade paths: [file join $out paths.rpt], $failing of $timed endpoints fail"
