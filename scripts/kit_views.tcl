# The kit's views and shared steps for the project's own timing scripts

set kit_srams {fakeram7_64x21 fakeram_256x128}

# Every path read goes through here, so that a missing file stops the script
# and the files read can be listed.
set files_read {}
proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  lappend ::files_read $path
  return $path
}

proc read_kit_lefs {platform} {
  read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [readable $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $::kit_srams {
    read_lef [readable $platform/lef/$macro.lef]
  }
}

# Liberty of one corner, cells of every Vt and the SRAMs. The SEQ libraries
# come from seq_folder where one is given.
proc read_kit_liberty {platform corner {seq_folder ""}} {
  if {$seq_folder eq ""} {
    set seq_folder $platform/lib/NLDM
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty [readable $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz]
    }
    read_liberty [readable $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    read_liberty [readable $seq_folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  foreach macro $::kit_srams {
    read_liberty [readable $platform/lib/NLDM/$macro.lib]
  }
}

# Clock arrival of a register pin, the middle of its early and late rising edge
proc mid_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
  set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
  sta::time_sta_ui [expr {($early + $late) / 2}]
}
