# Synthesis of one level: gatesyn tools/synth.tcl LEVEL FILE_LIST OUT_DIR THREADS

lassign $argv level file_list out_dir threads
set_thread_count $threads
file mkdir $out_dir

# Standard cells at SS, every Vt, then the SRAM views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $lib_dir/fakeram7_64x21.lib $lib_dir/fakeram_256x128.lib
read_liberty $libs

# Every flop is swapped for a scan flop (SDFH) after the floorplan, so only
# DFFHQN sizes with a scan twin may be used. The xp cells are barred for pin
# access, as the platform does.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Sources
set files {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $channel

# The top is built with both partitions as boxes
set boxes {}
if {$level eq "ormer_vmu"} {
  set boxes {-blackbox vmu_bank -blackbox vmu_access}
}
read_rtl -top $level {*}$boxes $files

# Registers stay as written, so the netlist pairs with the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$level eq "ormer_vmu"} {
  set_reset_inputs {rst_n apb_rst_n}
} else {
  set_reset_inputs rst_n
}
link_design $level

read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Keep every instantiated clock gate, also one that is always enabled
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# The mapping moves by about 2% of area with the order in which gates are
# met, so four orders are built and the best by the estimate is kept.
synthesize -tries 4 -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt

# Cell summary
# Logic cells leave out buffers, ties and macros. The SLVT share is taken
# over all standard cells, against the 32% target.
set standard 0
set buffers 0
set ties 0
set macros 0
set slvt 0
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $ref]} {
    incr macros
    continue
  }
  incr standard
  if {[string match {BUF*} $ref] || [string match {HB*} $ref]} {
    incr buffers
  }
  if {[string match {TIE*} $ref]} {
    incr ties
  }
  if {[string match *_SL $ref]} {
    incr slvt
  }
}
set channel [open $out_dir/summary.rpt w]
puts $channel "level $level"
puts $channel "standard_cells $standard"
puts $channel "logic_cells [expr {$standard - $buffers - $ties}]"
puts $channel "buffers $buffers"
puts $channel "macros $macros"
puts $channel "slvt_cells $slvt"
puts $channel [format "slvt_pct %.1f" [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]]
puts $channel "wns_ps [worst_slack -max]"
close $channel
# Worst paths, overall and by kind
report_wns > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_checks -path_count 10 >> $out_dir/timing.rpt
report_checks -from [all_registers] -to [all_registers] -path_count 10 > $out_dir/paths_internal.rpt
report_checks -from [all_inputs] -path_count 10 > $out_dir/paths_in.rpt
report_checks -to [all_outputs] -path_count 10 > $out_dir/paths_out.rpt
