# vmu_bank constraints for modes func and shift (SIGNOFF_MODE, func by default)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clock
# The clk period in ps belongs to the speed grade. Each sign-off configuration
# gives it as the mode variable CLK_PERIOD_PS, and the build passes the value
# of its settings under the same name, so one file times every grade.
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)]
    || $::env(CLK_PERIOD_PS) <= 0} {
  error "constraints: CLK_PERIOD_PS gives no clk period in ps"
}
set grade_period [expr {double($::env(CLK_PERIOD_PS))}]
set period [expr {$mode eq "shift" ? 10000.0 : $grade_period}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan mode
if {$mode eq "shift"} {
  # Shift holds scan_en high. Func leaves it free, so the flow that reads
  # this file also times and repairs the shift paths.
  set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays take 10% each way
set sram_cells [get_lib_cells {*/fakeram7_64x21 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# A budget is the share of the period spent outside the bank, counted from
# the bank's mean register clock arrival. The shares are derived in the plan
# from the placed spans of the top. In shift mode every port gets 40% (4 ns),
# as at the top level, except the scan chain ports.
proc budget {direction share ports {shift_share 0.40}} {
  global mode period outside
  if {$mode eq "shift"} {
    set share $shift_share
  }
  set_${direction}_delay {*}$outside -max [expr {$share * $period}] $ports
  set_${direction}_delay {*}$outside -min 0 $ports
}

# Request channel
# The skid-buffer stations stand between the crossbar column and the west
# banks, up to about 200 um from an east bank's pins.
budget input 0.55 [get_ports {req_valid req_kind req_flush req_line req_word req_data req_be req_source req_slot}]
budget output 0.50 [get_ports req_ready]

# Response channel
# rsp_valid and rsp_source feed the response crossbar's combinational grant,
# so they must leave the bank early, with 80% of the period outside.
budget output 0.80 [get_ports {rsp_valid rsp_source}]
# An east bank's pins lie up to 285 um from the return stations beside the
# access partition, with a four-way mux and the station setup.
budget output 0.65 [get_ports {rsp_slot rsp_half rsp_data}]
# rsp_ready is the grant. One cycle holds the response register (20%), the
# spine both ways with the arbiter (40%) and the bank logic that takes the
# grant, which keeps the rest.
budget input 0.60 [get_ports rsp_ready]

# Memory read and write channels
# ar_ready and aw_ready are the memory-port arbiter's grants, combinational
# from ar_valid and aw_valid, so the valids leave early and the grant loop
# shares one cycle as on the response channel.
budget output 0.80 [get_ports {ar_valid aw_valid}]
budget input 0.60 [get_ports {ar_ready aw_ready}]
# A west bank is about 180 um along the spine from the stations in the east column.
budget output 0.60 [get_ports {ar_line ar_half aw_line w_valid w_data w_last b_ready}]
budget input 0.50 [get_ports {w_ready b_valid b_resp}]

# Refill beats
# The refill broadcast station is at the bank edge.
budget input 0.50 [get_ports {r_valid r_data r_resp r_last}]
budget output 0.50 [get_ports r_ready]

# Status and events
# The counters and flush control sit in the APB block at the north end of the
# crossbar column, up to about 300 um away.
budget output 0.60 [get_ports {ctl_init_done evt_flush_done evt_hit evt_miss evt_writeback}]

# Reset
# The top registers this reset beside the bank pins. The inner share pays for
# the tree to every flop with a reset.
budget input 0.30 [get_ports rst_n]

# Scan
# scan_en reaches every flop and clock gate. It has 15% at the top's port and
# then crosses the top's own buffer tree, and the bank keeps half the period
# for its tree. A chain runs from the last flop of one partition to the first
# of the next, so scan_in and scan_out each leave 30% inside and the top's
# wire between them has 40%.
budget input 0.50 [get_ports scan_en]
budget input 0.70 [get_ports scan_in] 0.70
budget output 0.70 [get_ports scan_out] 0.70
