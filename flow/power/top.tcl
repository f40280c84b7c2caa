# Top grid: rails and M5 and M6 straps between the blocks, an M7 to M9 mesh
# over the whole die, and supply pins where the bumps land

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_stripe -grid core -layer M7 {*}$strap_m7
add_pdn_stripe -grid core -layer M8 {*}$strap_m8
add_pdn_stripe -grid core -layer M9 {*}$strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays between M6 and M7 and between M8 and M9 stand too close
# for the kit's spacing rules, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
define_pdn_grid -name partitions -macro -cells {vmu_bank vmu_access} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
