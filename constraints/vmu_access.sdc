# vmu_access constraints for modes func and shift (SIGNOFF_MODE, func by default)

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

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# A budget is the share of the period spent outside the partition, counted
# from its mean register clock arrival. The shares are derived in the plan
# from the placed spans of the top. In shift mode every port gets 40% (4 ns),
# as at the top level, except the lane and scan chain ports.
proc budget {direction share ports {shift_share 0.40}} {
  global mode period outside
  if {$mode eq "shift"} {
    set share $shift_share
  }
  set_${direction}_delay {*}$outside -max [expr {$share * $period}] $ports
  set_${direction}_delay {*}$outside -min 0 $ports
}

# Lane and vector command ports
# These take the top's 470 ps port budget (4 ns in shift) plus the strip of
# port buffers at the west edge. The top's budget counts from its reference
# register, whose late arrival at the slow corner lies about 50 ps after this
# partition's mean (5% OCV on the top's tree and the banks' later mean), and
# its early arrival about as much before. The port buffers take up to 32 ps,
# so inputs take 48%. Outputs take 50%, because the top's flow holds the
# strip to the share less 470 ps and less the 5% OCV between the late and
# the early arrival of that register, which left 47 ps at 46% for a strip
# of up to 70 ps.
set lane_inputs {
  lane*_req_valid lane*_req_write lane*_req_addr lane*_req_wdata lane*_req_be lane*_req_uthread
  lane*_rsp_ready lane*_vsd_valid lane*_vsd_data
  vcmd_valid vcmd_store vcmd_addr vcmd_len
}
set lane_outputs {
  lane*_req_ready lane*_rsp_valid lane*_rsp_vector lane*_rsp_data lane*_rsp_uthread lane*_rsp_mask
  lane*_vsd_ready vcmd_ready vcmd_idle
}
budget input 0.48 [get_ports $lane_inputs] 0.41
budget output 0.50 [get_ports $lane_outputs] 0.41

# Hold on the lane inputs is repaired here, at the registers. At the fast
# corner the top's clock reaches this partition after the top's mean
# arrival, and with a minimum of 0 at the top the top put two hold buffers on
# each port net, which cost the same nets 30 ps of setup at the slow corner.
# In flat timing of release 1.2 the earliest lane input reached its
# partition pin 13.4 ps before this partition's mean register arrival at FF
# (11.9 ps at SS), so the minimum keeps 4.6 ps below that. Every other input
# keeps the minimum of 0 that its budget starts at, though the top delivers
# them later (returns 16 ps, grants 72 ps after the mean at FF).
set_input_delay {*}$outside -min -18 [get_ports $lane_inputs]

# Request crossbar sources
# srcS_valid and srcS_bank feed the crossbar's combinational grant, so they
# must leave the partition early, with 80% of the period outside.
budget output 0.80 [get_ports {src*_valid src*_bank}]
# The rest of a request crosses the crossbar column to the five-way muxes in
# front of all four stations, which stand up to 100 um east of this
# partition and 120 um apart, so each bit is a repeated net to four places.
budget output 0.75 [get_ports {src*_kind src*_flush src*_line src*_word src*_data src*_be src*_slot}]
# srcS_ready is the grant. One cycle holds the source register (20%), the
# arbiter with the wire each way along this partition's east edge (40%) and
# the register that takes the grant, which keeps the rest.
budget input 0.60 [get_ports src*_ready]

# Returns
# The response crossbar stations stand beside the east edge. Their
# clock-to-output and the short wire take about half of this share.
budget input 0.20 [get_ports {ret*_valid ret*_slot ret*_data vret*_valid vret*_slot vret*_half vret*_data}]

# Flush and initialization
# These come from registers in the APB block at the north end of the
# crossbar column, up to about 215 um away.
budget input 0.50 [get_ports {ctl_init_done ctl_flush_start ctl_flush_done}]

# Reset
# The top registers this reset beside the east edge. The inner share pays
# for the tree to every flop with a reset.
budget input 0.30 [get_ports rst_n]

# Scan
# scan_en reaches every flop and clock gate. It has 15% at the top's port and
# then crosses the top's own buffer tree, and this partition keeps half the
# period for its tree. A chain runs from the last flop of one partition to
# the first of the next, so scan_in and scan_out each leave 30% inside and
# the top's wire between them has 40%.
budget input 0.50 [get_ports scan_en]
budget input 0.70 [get_ports scan_in] 0.70
budget output 0.70 [get_ports scan_out] 0.70
