# Scan flop swap: every DFF becomes the SDF of the same drive and Vt

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    lappend plain_flops $inst
  }
}

set swapped 0
foreach inst $plain_flops {
  set master_name [[$inst getMaster] getName]
  # Only the QN flops have a scan twin; DFFHQx4 and the set/reset flop have none.
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    error "[$inst getName] is a $master_name, which has no scan flop"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}.plain
  set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
