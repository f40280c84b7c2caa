# Times the top from the hand-off folder alone, as a chip team would, with
# the kit's own views; every file read is listed

set platform $::env(PLATFORM_DIR)
set folder $::env(HANDOFF_DIR)
set corner $::env(TRY_CORNER)
set mode $::env(TRY_MODE)
set top $::env(TRY_TOP)
set partitions $::env(TRY_PARTITIONS)

source [file join [file dirname [info script]] kit_views.tcl]

# Kit
read_kit_liberty $platform $corner

# Hand-off
foreach level $partitions {
  read_liberty [readable $folder/$level/${level}_$corner.lib]
}
read_verilog [readable $folder/$top/$top.v]
link_design $top
read_spef [readable $folder/$top/${top}_$corner.spef]
read_sdc [readable $folder/$top/${top}_${mode}_$corner.sdc]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach path $files_read {
  puts "reads $path"
}
puts [format "handoff %-5s %-2s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
