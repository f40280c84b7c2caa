# Supply check: every supply pin on its net, every supply net a closed grid

set supply_faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "supply fault: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr supply_faults
    }
  }
}
if {$supply_faults} {
  error "$supply_faults supply pins are unconnected"
}
# Cells count as joined to the rails only once they are legally placed.
set grid_stage [expr {$cells_legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_stage -error_file $out/grid_$net.rpt} message]} {
    error "supply grid $net is open, see grid_$net.rpt: $message"
  }
}
puts "supply: every supply pin connected, VDD and VSS grids closed"
