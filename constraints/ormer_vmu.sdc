# ormer_vmu constraints for modes func and shift (SIGNOFF_MODE, func by default)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
# The clk period in ps belongs to the speed grade. Each sign-off configuration
# gives it as the mode variable CLK_PERIOD_PS, and the build passes the value
# of its settings under the same name, so one file times every grade.
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)]
    || $::env(CLK_PERIOD_PS) <= 0} {
  error "constraints: CLK_PERIOD_PS gives no clk period in ps"
}
set grade_period [expr {double($::env(CLK_PERIOD_PS))}]
set clk_period [expr {$mode eq "shift" ? 10000.0 : $grade_period}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set at_clk [at_mean_arrival clk]
set at_apb_clk [at_mean_arrival apb_clk]

# The specification gives each interface its delay in func. Shift gives
# every port 4 ns of its 10 ns clock.
proc budget {direction reference delay ports} {
  global mode
  if {$mode eq "shift"} {
    set delay 4000
  }
  set_${direction}_delay {*}$reference -max $delay $ports
  set_${direction}_delay {*}$reference -min 0 $ports
}

# Lane and vector command ports, west edge
set lane_inputs {
  lane*_req_valid lane*_req_write lane*_req_addr lane*_req_wdata lane*_req_be lane*_req_uthread
  lane*_rsp_ready lane*_vsd_valid lane*_vsd_data
  vcmd_valid vcmd_store vcmd_addr vcmd_len
}
set lane_outputs {
  lane*_req_ready lane*_rsp_valid lane*_rsp_vector lane*_rsp_data lane*_rsp_uthread lane*_rsp_mask
  lane*_vsd_ready vcmd_ready vcmd_idle
}
budget input $at_clk 470 [get_ports $lane_inputs]
budget output $at_clk 470 [get_ports $lane_outputs]

# AXI4 memory port, east edge
set axi_inputs {
  axi_awready axi_wready axi_bid axi_bresp axi_bvalid
  axi_arready axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid
}
set axi_outputs {
  axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awlock axi_awcache axi_awprot axi_awqos axi_awvalid
  axi_wdata axi_wstrb axi_wlast axi_wvalid axi_bready
  axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arlock axi_arcache axi_arprot axi_arqos axi_arvalid
  axi_rready
}
budget input $at_clk 590 [get_ports $axi_inputs]
budget output $at_clk 590 [get_ports $axi_outputs]

# APB port, north edge
budget input $at_apb_clk 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
budget output $at_apb_clk 5000 [get_ports {apb_prdata apb_pready apb_pslverr}]

# Scan ports, south edge
# In func scan_en is static but still timed, with 15% outside, so that it
# reaches the partitions inside their own 50% budget.
budget input $at_clk [expr {0.15 * $clk_period}] [get_ports scan_en]

# Chains 0 to 15 shift on clk and chain 16 on apb_clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
budget input $at_clk [expr {0.40 * $clk_period}] [get_ports $clk_scan_in]
budget output $at_clk [expr {0.40 * $clk_period}] [get_ports $clk_scan_out]
budget input $at_apb_clk 4000 [get_ports {scan_in[16]}]
budget output $at_apb_clk 4000 [get_ports {scan_out[16]}]

# Asynchronous resets
# rst_n and apb_rst_n reach only the first stage of their reset synchronizers,
# so they are bounded to one clk period instead of timed to a clock.
set_max_delay -ignore_clock_latency $grade_period -from [get_ports {rst_n apb_rst_n}]
# No clock launches the resets, so no hold check applies to them
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# Crossings between clk and apb_clk
# The APB request and its held payload cross through a two-stage synchronizer.
# One clk period lets the payload settle before the synchronized request samples it.
set_max_delay -ignore_clock_latency $grade_period -from [get_clocks apb_clk] -to [get_clocks clk]
# The acknowledge and the read data return the same way into apb_clk
set_max_delay -ignore_clock_latency $grade_period -from [get_clocks clk] -to [get_clocks apb_clk]
# The clocks are unrelated, so hold across them is no real check
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# The clocks are unrelated, so hold across them is no real check
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
