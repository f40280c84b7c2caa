# Floorplan, scan and Vt targets, from Ormer-VMU implementation plan (sections
# Floorplan, Sizes, Clocking and test, Sign-off levels) and Ormer-VMU
# integration notes (section Ports and edges)

set levels {vmu_bank vmu_access ormer_vmu}
set partitions {vmu_bank vmu_access}

# Utilization
# Cells and macros over the core, in percent. The outline is sized for the
# starting figure, so a miss by more than the tolerance either way means the
# outline has to be sized again.
set utilization_target {vmu_bank 53 vmu_access 58}
set utilization_tolerance 1

# Outline
# The plan gives about 1.9:1 and the specification asks for about twice as
# wide as tall.
set die_target {410 217}
set die_tolerance_pct 5
set aspect_ratio_range {1.8 2.0}
set channel_width_max 12

# Pin edges
# Rules are tried in order and the first pattern that matches a pin names its
# edge, in the level's own unmirrored coordinates.
set pin_edges {
  ormer_vmu {
    {lane* vcmd*}           west
    {axi_*}                 east
    {apb_*}                 north
    {clk rst_n scan_*}      south
  }
  vmu_bank {
    {*}                     south
  }
  vmu_access {
    {lane* vcmd*}           west
    {*}                     east
  }
}
set pin_edge_distance_max 0.5

# Bank pin groups along the spine edge, west to east
set bank_pin_order {
  {rsp_*}
  {req_*}
  {clk rst_n ctl_* evt_* scan_*}
  {ar_* r_*}
  {aw_* w_* b_*}
}

# Top ports that enter over the crossbar column, between vmu_access and the
# west banks, where the clock trunk starts and the APB block sits
set crossbar_column_ports {clk rst_n apb_*}

# Macros
set data_macro fakeram_256x128
set tag_macro fakeram7_64x21
set data_macro_count 2
set tag_macro_count 4
set macro_edge_distance_max 1.0

# Bank copies below the spine are mirrored about the x axis.
set bank_orient_north R0
set bank_orient_south MX

# Routing layers
# The partitions own M1 to M6, the top adds M7, and M8 and M9 carry supply only.
set signal_top_layer {vmu_bank M6 vmu_access M6 ormer_vmu M7}
set layer_settings {signal_layers clock_layers pin_layer_horizontal pin_layer_vertical}

# Scan
# Chains 0 to 15 at the top run on clk and chain 16 on apb_clk.
set scan_chain_count {vmu_bank 8 vmu_access 8 ormer_vmu 17}
set scan_partition_chains 8
set scan_main_clock clk
set scan_apb_chain {ormer_vmu 16}
set scan_apb_clock apb_clk
set scan_flop_masters SDF*
set scan_input_pin SI
set scan_output_pin QN
set plain_flop_masters {DFF* ASYNC_DFF*}
# vmu_sync and vmu_reset_sync name their first register stage1, and synthesis
# keeps that name inside the instance path.
set sync_first_stage *stage1*

# Threshold voltage
set vt_suffixes {RVT *_R LVT *_L SLVT *_SL}
set slvt_share_max 32

# Spare cells
# Every group holds these members, named spare_GROUP_MEMBER, at fixed
# placement. A logic cell must lie within the reach of a complete group,
# measured from its centre to the group's centre along the axes.
set spare_members {
  inv0  INVx1_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0  NOR2x1_ASAP7_75t_R
  nor1  NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  xor   XOR2x1_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
}
set spare_reach_max 25
