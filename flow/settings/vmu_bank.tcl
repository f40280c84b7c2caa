# Bank partition, placed four times

# Floorplan
# 2625 sites by 332 rows of core. The synthesized bank (3,677 um2 of cells and
# 3,056 um2 of macros) starts at 53.0%. The row count is even, so a copy
# mirrored about x keeps VSS on both outer rails.
set die_area  {0 0 142.83 90.72}
set core_area {0.54 0.54 142.29 90.18}
set macro_halo {2.16 1.08}
set tap_distance 25

# Macros
set data_macro fakeram_256x128
set tag_macro fakeram7_64x21
set tag_column_gap 10.8
set tag_row_gap 2.16
set tag_edge_offset 8.1

# Pins on the spine edge, west to east, in microns from the die corner
set pin_groups {
  response {rsp_*}                         bottom 1.0   31.5
  request  {req_*}                         bottom 32.5  69.0
  control  {clk rst_n ctl_* evt_* scan_*}  bottom 69.5  75.5
  read     {ar_* r_*}                      bottom 76.0  108.0
  write    {aw_* w_* b_*}                  bottom 108.5 141.5
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set power_grid partition
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set sram_masters {fakeram_256x128 fakeram7_64x21}
set sram_strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5}

# Placement
set place_density 0.62
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set signal_layers M2-M6
set clock_layers M4-M6

# Spares
# A group stands at each point of a 20 um lattice that has logic within one
# pitch, and more are added until every logic cell and port lies within 17 um
# of one. That leaves 8 um of the 25 um reach for the cells that later stages
# add or move.
set spare_pitch 20
set spare_radius 17

# Scan
set scan_chains 8
set scan_pin_edge bottom
set scan_other_clock ""
set scan_partitions {}
set sync_first_stage *stage1*
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32

# Clock tree
# Skew is bounded well inside the 30 ps that port registers may lie from the
# mean arrival. The tree is LVT for a short insertion delay.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Each SRAM clock gate is moved beside a leaf of the tree, at a drive
# strength that carries the wire to its macro
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_gate ICGx5_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 50
# Clusters of 24 within 40 um left most leaf buffers far from full (620 tree
# buffers for 7,553 sinks in 1.2). At 48 within 60 um the tree takes 556
# with the same skew bound.
set clock_cluster_size 48
set clock_cluster_diameter 60

# Timing repair
# Hold inside a partition reads a few ps worse in flat timing than alone, so
# the repair keeps 10 ps in hand.
set setup_margin 10
set hold_margin 10
# The kit's delay cells gave the bank more hold cells and no less area, so
# hold repair keeps to buffers.
set hold_cells {}

# Routing
# Capacity taken off each layer for the global route, the stock share on the
# crowded low layers.
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set fill_cells {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# ECO
# The routed database is repaired once more on extracted parasitics, with
# the same margins, where the global route estimates fell short.
set eco_setup_margin 10
set eco_hold_margin 10
