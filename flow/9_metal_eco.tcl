# Metal-only ECO: a described change built from spare cells on the routed base

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source $flow_dir/libraries.tcl
source $flow_dir/settings/$level.tcl
read_db $::env(FLOW_ECO_BASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $flow_dir/sdc_read.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spare functions
# Each function names the spare members that serve it, its input pins in
# the order that the change lists them, and its output.
set functions {
  INV   {members {inv0 inv1}   inputs {A}           output Y}
  BUF   {members {buf}         inputs {A}           output Y}
  NAND2 {members {nand0 nand1} inputs {A B}         output Y}
  NOR2  {members {nor0 nor1}   inputs {A B}         output Y}
  AOI21 {members {aoi21}       inputs {A1 A2 B}     output Y}
  OAI21 {members {oai21}       inputs {A1 A2 B}     output Y}
  AOI22 {members {aoi22}       inputs {A1 A2 B1 B2} output Y}
  XOR2  {members {xor}         inputs {A B}         output Y}
  SDFF  {members {flop}        inputs {D}           output QN}
}

# Change list
# A line 'NET = FUNCTION INPUT...' takes a spare for a new gate whose output
# is the new net NET. An input is a new net or INSTANCE/PIN, which stands for
# the net on that pin in the base. 'connect INSTANCE/PIN NET' moves a pin to
# a net. Every INSTANCE/PIN is read from the base before any edit.
proc base_net {reference} {
  global block
  set slash [string last / $reference]
  set inst [$block findInst [string range $reference 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance [string range $reference 0 [expr {$slash - 1}]] in the base"
  }
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $reference is not connected in the base"
  }
  return [$iterm getNet]
}

set gates {}
set connections {}
set new_nets {}
set stream [open $::env(FLOW_ECO_CHANGES)]
foreach line [split [read $stream] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^(\S+)\s*=\s*(\S+)\s+(.+)$} $line -> net function inputs]} {
    if {![dict exists $functions $function]} {
      error "eco: no spare serves $function"
    }
    set expected [llength [dict get $functions $function inputs]]
    if {[llength $inputs] != $expected} {
      error "eco: $function takes $expected inputs in '$line'"
    }
    lappend gates [list $net $function $inputs]
    lappend new_nets $net
  } elseif {[regexp {^connect\s+(\S+)\s+(\S+)$} $line -> pin net]} {
    lappend connections [list $pin $net]
  } else {
    error "eco: cannot read '$line'"
  }
}
close $stream
set references {}
foreach gate $gates {
  foreach input [lindex $gate 2] {
    if {$input ni $new_nets} {
      dict set references $input [base_net $input]
    }
  }
}
foreach connection $connections {
  lassign $connection pin net
  dict set references $pin [base_net $pin]
  if {$net ni $new_nets && ![dict exists $references $net]} {
    dict set references $net [base_net $net]
  }
}

# Spares
# A spare is free when its logic inputs hang on its group's tie nets and its
# output drives nothing. The gate takes the free spare nearest to the pins
# that it joins, gates already placed by this change included.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc spare_free {inst} {
  set flop [string match SDF* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && !$flop} {
        return 0
      }
    } elseif {!$flop || [$mterm getName] ni {CLK SE SI}} {
      if {$net eq "NULL" || ![regexp {^spare_\d+_(one|zero)$} [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}
set used {}
set placed_nets {}
set report {}
foreach gate $gates {
  lassign $gate net function inputs
  set points {}
  foreach input $inputs {
    if {[dict exists $placed_nets $input]} {
      lappend points [dict get $placed_nets $input]
    } else {
      foreach iterm [[dict get $references $input] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [centre [$iterm getInst]]
        }
      }
    }
  }
  foreach connection $connections {
    lassign $connection pin target
    if {$target eq $net} {
      lappend points [centre [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
    }
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / max(1, [llength $points])}]
  set y [expr {$y / max(1, [llength $points])}]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_(\w+)$} [$inst getName] -> member]} {
      continue
    }
    if {$member ni [dict get $functions $function members] || $inst in $used || ![spare_free $inst]} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare for $function"
  }
  lappend used $best
  dict set placed_nets $net [centre $best]
  dict set gate_spares $net $best
  lappend report [format "%-14s %-6s %-18s %6.1f um from its pins" $net $function [$best getName] \
    [expr {$best_distance / double([$block getDefUnits])}]]
}

# Edits
# The spare's tie-offs are cut and its pins joined to the change's nets. The
# tie cells stay, so that every base layer is kept.
set touched {}
foreach net $new_nets {
  set created [odb::dbNet_create $block eco_$net]
  $created setSigType SIGNAL
  dict set references $net $created
  lappend touched $created
}
foreach gate $gates {
  lassign $gate net function inputs
  set spare [dict get $gate_spares $net]
  $spare setDoNotTouch 0
  foreach pin [dict get $functions $function inputs] input $inputs {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    lappend touched $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect [dict get $references $input]
    lappend touched [dict get $references $input]
  }
  [$spare findITerm [dict get $functions $function output]] connect [dict get $references $net]
  $spare setDoNotTouch 1
}
foreach connection $connections {
  lassign $connection pin net
  set slash [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $references $net]
  lappend touched [dict get $references $net]
}
set touched [lsort -unique $touched]

# Incremental route of the touched nets
# The wires of every touched net are taken off and routed again from new
# guides; no cell moves, so the base layers stay as they were.
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/9_metal_eco_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $out/9_metal_eco_antenna.rpt]
puts "eco: $antenna_violations antenna violations"

# Record of the change
# The pins whose paths the change touched, for the timing before and after:
# the moved pins and the drivers of the base nets that the spares now load.
set record [open $out/9_metal_eco.spares w]
foreach line $report {
  puts $record "spare $line"
}
foreach net $touched {
  puts $record "net [$net getName]"
}
close $record
set pins [open $out/9_metal_eco.pins w]
foreach connection $connections {
  puts $pins [lindex $connection 0]
}
dict for {reference net} $references {
  if {$net in $touched && ![string match eco_* [$net getName]]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      puts $pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
    }
  }
}
close $pins

write_db $out/9_metal_eco.odb
