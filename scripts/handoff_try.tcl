# Times the top from the hand-off folder alone, as a chip team would, with
# the kit's own views; every file read is listed

set platform $::env(PLATFORM_DIR)
set folder $::env(HANDOFF_DIR)
set corner $::env(TRY_CORNER)
set mode $::env(TRY_MODE)
set top $::env(TRY_TOP)
set partitions $::env(TRY_PARTITIONS)

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  puts "reads $path"
  return $path
}

# Kit
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty [readable $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz]
  }
  read_liberty [readable $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
  read_liberty [readable $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach macro {fakeram7_64x21 fakeram_256x128} {
  read_liberty [readable $platform/lib/NLDM/$macro.lib]
}

# Hand-off
foreach level $partitions {
  read_liberty [readable $folder/$level/${level}_$corner.lib]
}
read_verilog [readable $folder/$top/$top.v]
link_design $top
read_spef [readable $folder/$top/${top}_$corner.spef]
read_sdc [readable $folder/$top/${top}_$mode.sdc]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "handoff %-5s %-2s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
