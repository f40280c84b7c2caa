# Access partition, the full height of the west side

# Floorplan
# 694 sites by 794 rows of core, for 58% of the synthesized cell area
# (4,661 um2). The plan had 33 um, but the return queues and the return
# buffer came to 9,438 flops. The west and east margins are four sites, not
# two rows, to keep the die within 8,170 um2. The top keeps its own 0.54 um
# halo around the partition, so no top cell comes nearer.
set die_area  {0 0 37.908 215.46}
set core_area {0.216 0.54 37.692 214.92}
set macro_halo {0 0}
set tap_distance 25

# Pins in bands, south to north: lanes 3 and 2, the vector band facing the
# spine, lanes 1 and 0. Lane ports face west, crossbar ports face east. The
# vector band is the widest, because its east side holds src4, both vector
# return channels, control and scan (472 pins).
set pin_groups {
  lane3_west  {lane3_*}                              left  1.0   40.0
  lane3_east  {src3_* ret3_*}                        right 1.0   40.0
  lane2_west  {lane2_*}                              left  41.0  80.0
  lane2_east  {src2_* ret2_*}                        right 41.0  80.0
  vector_west {vcmd_*}                               left  81.0  135.0
  vector_east {src4_* vret0_* vret1_* ctl_* clk rst_n scan_*} right 81.0 135.0
  lane1_west  {lane1_*}                              left  136.0 175.0
  lane1_east  {src1_* ret1_*}                        right 136.0 175.0
  lane0_west  {lane0_*}                              left  176.0 214.5
  lane0_east  {src0_* ret0_*}                        right 176.0 214.5
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set power_grid partition
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set sram_masters {}

# Placement
set place_density 0.70
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set signal_layers M2-M6
set clock_layers M4-M6

# Spares
# A group stands at each point of a 20 um lattice that has logic within one
# pitch, and more are added until every logic cell and port lies within 19 um
# of one. The radius is wider than the other levels' 17 um, because the
# partition's starting utilization has only one point of room for spares.
set spare_pitch 20
set spare_radius 19

# Scan
set scan_chains 8
set scan_pin_edge right
set scan_other_clock ""
set scan_partitions {}
set sync_first_stage *stage1*
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 50
set clock_cluster_size 24
set clock_cluster_diameter 40

# Timing repair
set setup_margin 10
set hold_margin 10
# The kit's delay cells are free for hold repair. The lane inputs need about
# 60 ps at FF, and with buffers alone that took 6,895 cells and 80% of the
# core.
set hold_cells {HB*xp67_ASAP7_75t_*}

# Routing
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set fill_cells {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# ECO
# The routed database is repaired once more on extracted parasitics, with
# the same margins, where the global route estimates fell short.
set eco_setup_margin 10
# The second hold step mends the ends that the setup step takes hold slack
# from, so the first keeps the margin of the global route. At 20 ps it added
# 1,633 hold cells to the 3,504 of the global route (release 1.2).
set eco_hold_margin 10
