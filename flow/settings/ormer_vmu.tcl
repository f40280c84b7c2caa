# Top level: four banks and the access partition as blocks

# Floorplan
# West to east: a 2.16 um strip of port buffers, the access partition, the
# 48.7 um crossbar column, the west banks, a 4.05 um channel, the east banks
# and the 33.3 um east column. The banks leave a 34 um spine between their
# rows.
set die_area  {0 0 413.532 216.81}
set core_area {0.54 0.54 412.992 216.27}
set macro_halo {0.54 0.54}
set tap_distance 25

# Blocks, lower left corners in microns
# Every origin is a multiple of the 0.048 um pitch of M4 and M5 in the
# direction that its pins need, so that the partitions' pins, which sit on
# the partitions' own tracks, land on the top's tracks too. The access
# partition (pins on M4, west and east) is lifted by 36 nm for it, which
# costs the top one more row, and the banks (pins on M5, facing the spine)
# move 18 nm west.
set access_origin {2.70 0.576}
set bank_columns {90.0 236.88}
set bank_rows {0.54 125.28}

# Station regions, in microns
# The return stations take a strip beside the access partition, and the
# response arbiter a square in the middle of the spine.
set return_station_width 10.0
set response_arbiter_size 10.0

# Partition budgets
# The top's flow holds its segment of every boundary path to the budgets in
# these partitions' constraints.
set budget_partitions {vmu_bank vmu_access}
set budget_port_facing {lane*_req_valid lane*_req_ready}

# Pins
# Lane bands line up with those of the access partition. APB enters at the
# north end of the crossbar column, clock, reset and scan at its south end.
set pin_groups {
  lane3    {lane3_*}                          left   1.5   40.5
  lane2    {lane2_*}                          left   41.5  80.5
  vector   {vcmd_*}                           left   81.5  135.5
  lane1    {lane1_*}                          left   136.5 175.5
  lane0    {lane0_*}                          left   176.5 215.0
  write    {axi_aw* axi_w* axi_b*}            right  1.0   95.0
  read     {axi_ar* axi_r*}                   right  96.0  215.5
  apb      {apb_*}                            top    42.0  89.0
  test     {clk rst_n scan_*}                 bottom 42.0  89.0
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
# The partitions end on M6. M7 straps land on them and on the top's own M6
# straps, M8 and M9 carry the mesh down from the bumps.
set power_grid top
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
# A pair of M7 straps stands astride the middle of every bank. The drop
# analysis at this level draws a block's current from the middle of each of
# its M6 supply pins, and an M6 pin carries it sideways at 1.3 ohm a micron.
# The bank columns lie 146.88 um apart, which is 16 pitches of 9.18 um, and
# the offset puts the gap of a pair on x = 161.415 and 308.295 um.
set strap_m7 {-width 0.544 -spacing 0.544 -pitch 9.18 -offset 4.271}
# M8 and M9 carry 2 um straps, the widest the kit allows, every 12.5 um. The
# kit gives these layers 0.4 ohm a square, and with 1.6 um straps every 25 um
# and bumps that touched one 8 um piece of strap the drop reached 7% on VDD
# and 9% on VSS, against the 2% that the top may spend.
set strap_m8 {-width 2.0 -spacing 2.0 -pitch 12.5 -offset 6.0}
set strap_m9 {-width 2.0 -spacing 2.0 -pitch 12.5 -offset 6.0}
set bump_pitch 50.0
set bump_length 16.0

# Placement
# Every bus to the east banks and the east column crosses the spine between
# the two bank columns. At a density of 0.45 the netlist with the base-layer
# revision 2 ID packed the spine more tightly there than that of 1.3 did: the
# global route left 383 gcell edges over capacity, all horizontal and all at
# x = 210 to 250 um, and the detailed route ended with 168 violations at that
# spot, which a second call did not clear. At 0.40 the spine's cells spread
# out, 260 edges stay over and the route closes.
set place_density 0.40
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set signal_layers M2-M7
set clock_layers M4-M7

# Spares
# A group stands at each point of a 20 um lattice that has logic within one
# pitch, and more are added until every logic cell and port lies within 17 um
# of one. That leaves 8 um of the 25 um reach for the cells that later stages
# add or move.
set spare_pitch 20
set spare_radius 17
# Timing repair puts buffers into rows that were empty at the first
# placement, so the groups cover every row, not only the placed logic.
set spare_cover_rows 1

# Scan
# Sixteen clk chains join the partitions' chains with the top's own flops,
# and the apb_clk flops make chain 16.
set scan_chains 16
set scan_pin_edge bottom
set scan_other_clock apb_clk
set scan_partitions {vmu_bank vmu_access}
set sync_first_stage *stage1*
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32

# Clock tree
# The partitions are sinks with their own insertion delay from their views,
# so the top's flops are clocked late enough to meet the partitions' flops.
set sram_masters {}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 50
# As in the bank, larger clusters fill the leaf buffers: at 48 within 60 um
# the tree took 422 buffers in place of 500, and its latest register came
# 15 ps earlier.
set clock_cluster_size 48
set clock_cluster_diameter 60

# Timing repair
set setup_margin 10
set hold_margin 10
set hold_cells {}

# Routing
# Only M2 keeps a reserve for pin access. With the partitions' 20% on every
# layer the spine and the crossbar column ran 16,000 gcell edges over the
# reduced capacity, though the detailed route found room on every one.
set route_adjustments {M2 0.2 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}
set fill_cells {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# Delay buffers in front of the partition clock pins, about 20 ps each at
# the slow corner
set partition_delay_buffer BUFx4_ASAP7_75t_L
set partition_delay_step 20

# ECO
# The routed database is repaired once more on extracted parasitics, where
# the global route estimates fell short. Flat timing counts the top's input
# delays from the mean of every register of the block, which at FF stood
# 9.4 ps before the top's own reference under the sign-off extraction, and
# two axi_rdata ends that met the 10 ps margin here missed hold there by
# 3.1 ps. The hold margin is 20 ps for that reason.
set eco_setup_margin 10
set eco_hold_margin 20
