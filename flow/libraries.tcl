# ASAP7 views for one corner

set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set thread_count 4
set_thread_count $thread_count

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x21 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split [expr {[info exists ::env(FLOW_BLOCK_LEFS)] ? $::env(FLOW_BLOCK_LEFS) : ""}]] {
  read_lef $lef
}

# Timing
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_64x21 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib [split [expr {[info exists ::env(FLOW_BLOCK_LIBS)] ? $::env(FLOW_BLOCK_LIBS) : ""}]] {
  read_liberty $lib
}
