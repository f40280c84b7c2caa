# vmu_bank constraints for modes func and shift (SIGNOFF_MODE, func by default)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clock
set period [expr {$mode eq "shift" ? 10000.0 : 1176.0}]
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

# A budget is the share of the period spent outside the bank. Every port is
# registered inside the bank, so most shares are large. In shift mode every
# port gets 40% (4 ns), as at the top level.
proc budget {direction share ports} {
  global mode period outside
  if {$mode eq "shift"} {
    set share 0.40
  }
  set_${direction}_delay {*}$outside -max [expr {$share * $period}] $ports
  set_${direction}_delay {*}$outside -min 0 $ports
}

# Request channel
# The skid-buffer station sits at the bank edge, so the span is short.
budget input 0.50 [get_ports {req_valid req_kind req_flush req_line req_word req_data req_be req_source req_slot}]
budget output 0.50 [get_ports req_ready]

# Response channel
# rsp_valid and rsp_source feed the response crossbar's combinational grant,
# so they must leave the bank early, with 80% of the period outside.
budget output 0.80 [get_ports {rsp_valid rsp_source}]
# An east bank is about 200 um along the spine from the response crossbar,
# which adds a four-way mux and the station setup.
budget output 0.60 [get_ports {rsp_slot rsp_half rsp_data}]
# rsp_ready is the grant. One cycle holds the response register (20%), the
# spine both ways with the arbiter (40%) and the bank logic that takes the
# grant, which keeps the rest.
budget input 0.60 [get_ports rsp_ready]

# Memory read and write channels
# A west bank is about 300 um along the spine from the arbiter in the east column.
budget output 0.60 [get_ports {ar_valid ar_line ar_half aw_valid aw_line w_valid w_data w_last b_ready}]
budget input 0.50 [get_ports {ar_ready aw_ready w_ready b_valid b_resp}]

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
# scan_en reaches every flop and clock gate, so it keeps 60% for its tree.
budget input 0.40 [get_ports {scan_en scan_in}]
budget output 0.40 [get_ports scan_out]
