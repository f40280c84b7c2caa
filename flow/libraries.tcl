# ASAP7 views for one corner or several

set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : $corner}]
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

# A partition is given as the path of its views without the suffix, so that
# build/vmu_bank/vmu_bank stands for vmu_bank.lef and vmu_bank_SS.lib.
set block_views [expr {[info exists ::env(FLOW_BLOCK_VIEWS)] ? $::env(FLOW_BLOCK_VIEWS) : ""}]
foreach view $block_views {
  read_lef $view.lef
}

# Timing
# With several corners each library is read into its own corner. The SRAM
# views are typical only, so the same file serves every corner.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner_name $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_211120.lib.gz
    }
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib
  }
  foreach macro {fakeram7_64x21 fakeram_256x128} {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
  foreach view $block_views {
    read_liberty {*}$corner_option ${view}_$corner_name.lib
  }
}

# Options of the placer and router in use
set hold_repair_options {}
set linked_design_setup {}
if {[info exists ::env(FLOW_TOOL_SETUP)]} {
  source $::env(FLOW_TOOL_SETUP)
}
