# Partition grid: rails, M5 and M6 straps, M6 as the pins the top lands on

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The macros bring their supply on M4 rails across the whole array, and the
# core straps stop at the halo, so each macro gets M5 straps of its own.
if {[llength $sram_masters]} {
  define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
  add_pdn_stripe -grid sram -layer M5 {*}$sram_strap_m5
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
