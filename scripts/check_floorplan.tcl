# a test case may load and change the database itself, then source this file with ::level set
if {![info exists ::level]} {
  set ::level $::env(LEVEL)
}
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
} else {
  source flow/$::level/settings.tcl
}
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(DATABASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [expr {double([$tech getDbUnitsPerMicron])}]
set failures 0

proc verdict {name faults detail} {
  if {[llength $faults] == 0} {
    puts "PASS $name: $detail"
    return
  }
  incr ::failures
  puts "FAIL $name: [lindex $faults 0]"
  if {[llength $faults] > 1} {
    puts "     and [expr {[llength $faults] - 1}] more: [join [lrange $faults 1 4] {; }]"
  }
}

proc microns {value} {
  return [expr {$value / $::unit}]
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    return 99
  }
  return $number
}

# plan targets by level: starting utilization, aspect (height over width), top routing layer,
# the level's own chains and their domains (the lanes' chains pass through the top to the lanes)
set targets {
  pcs_lane {utilization 58 aspect 2.5 top_layer M5 pin_layer M5 chains 12 domains {rx 5 tx 1 core 6}}
  isonoe_pcs {utilization 52 aspect {} top_layer M7 pin_layer {} chains 16 domains {core 15 mgmt 1}}
}
set target [dict get $targets $::level]
set longest_chain 600

# flow settings against the plan
set faults {}
if {abs($core_utilization * 100 - [dict get $target utilization]) > 0.01} {
  lappend faults "core_utilization is $core_utilization, the plan starts at [dict get $target utilization]%"
}
if {[dict get $target aspect] ne "" && abs($aspect_ratio - [dict get $target aspect]) > 0.01} {
  lappend faults "aspect_ratio is $aspect_ratio, the plan's outline is 1:[dict get $target aspect]"
}
foreach name {signal_layers clock_layers} {
  foreach layer [split [set $name] -] {
    if {[layer_number $layer] > [layer_number [dict get $target top_layer]]} {
      lappend faults "$name reaches $layer, above [dict get $target top_layer]"
    }
  }
}
if {[dict get $target pin_layer] ne "" && $pin_layer ne [dict get $target pin_layer]} {
  lappend faults "pin_layer is $pin_layer, the plan puts the pins on [dict get $target pin_layer]"
}
verdict settings $faults "utilization, outline and layers as planned"

# utilization by the plan's measure: own standard cells over the core left for them
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set reserved 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set halo [expr {[string match fakeregfile* [$master getName]] ? $macro_halo : 0}]
    set reserved [expr {$reserved + ([microns [$master getWidth]] + 2 * $halo) * ([microns [$master getHeight]] + 2 * $halo)}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * $cell_area / ($core_area - $reserved)}]
set faults {}
if {abs($utilization - [dict get $target utilization]) > 2} {
  lappend faults [format "%.1f%% of the free core, the plan starts at %d%%" $utilization [dict get $target utilization]]
}
verdict utilization $faults [format "%.1f%% (%.0f um2 of cells over %.0f um2 of free core)" $utilization $cell_area [expr {$core_area - $reserved}]]

# outline
set faults {}
set aspect [expr {double([$core dy]) / [$core dx]}]
if {[dict get $target aspect] ne "" && abs($aspect / [dict get $target aspect] - 1) > 0.02} {
  lappend faults [format "core is 1:%.2f, the plan's is 1:%s" $aspect [dict get $target aspect]]
}
verdict outline $faults [format "core %.2f x %.2f um, 1:%.2f" [microns [$core dx]] [microns [$core dy]] $aspect]

# keep-outs: no cell outside the core, none within a macro's halo, and hardened levels just above
# their SerDes die pins. Global placement is not yet legal, so a cell counts by its centre.
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend faults "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    lappend faults "[$inst getName] lies outside the core"
  }
}
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach macro $macros {
  set box [$macro getBBox]
  set name [[$macro getMaster] getName]

  # a hardened level stands exactly one row above the core's lower edge, an even number of rows from
  # the die edge so its rails keep the parity of the top's rows, and no row or cell lies under it
  if {$name eq "pcs_lane"} {
    if {[$core yMin] - [$die yMin] != $row_height || [$box yMin] - [$core yMin] != $row_height} {
      lappend faults [format "%s stands %.3f um above the die edge, not two rows (%.3f um)" [$macro getName] \
        [microns [expr {[$box yMin] - [$die yMin]}]] [microns [expr {2 * $row_height}]]]
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax] && [$row_box yMin] < [$box yMin]} {
        lappend faults "row [$row getName] lies under [$macro getName]"
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set other [$inst getBBox]
      set x [expr {([$other xMin] + [$other xMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && [$other yMin] < [$box yMin]} {
        lappend faults "[$inst getName] lies under [$macro getName]"
      }
    }
  }
  if {![string match fakeregfile* $name]} {
    continue
  }
  set reach [expr {round($macro_halo * $unit)}]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    set other [$inst getBBox]
    set x [expr {([$other xMin] + [$other xMax]) / 2}]
    set y [expr {([$other yMin] + [$other yMax]) / 2}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lappend faults "[$inst getName] lies within the halo of [$macro getName]"
    }
  }
}
verdict keep-outs $faults "[llength $macros] macros, cells inside the core and clear of halos"

# macro orientation: SRAMs upright, the west one of each pair mirrored; hardened levels unrotated
set faults {}
set srams {}
foreach macro $macros {
  set name [[$macro getMaster] getName]
  set orient [$macro getOrient]
  if {$name eq "pcs_lane" && $orient ne "R0"} {
    lappend faults "[$macro getName] is $orient, not R0"
  }
  if {[string match fakeregfile* $name]} {
    if {$orient ni {R0 MY}} {
      lappend faults "[$macro getName] is $orient, not upright"
    }
    lappend srams [list [[$macro getBBox] xMin] $orient [$macro getName]]
  }
}
set srams [lsort -integer -index 0 $srams]
for {set i 0} {$i + 1 < [llength $srams]} {incr i 2} {
  lassign [lindex $srams $i] x west_orient west
  lassign [lindex $srams [expr {$i + 1}]] x east_orient east
  if {$west_orient ne "MY" || $east_orient ne "R0"} {
    lappend faults "pair $west and $east is $west_orient and $east_orient, not MY and R0"
  }
}
verdict orientation $faults "[llength $srams] SRAMs"

# pins: edge and layer by interface, SerDes bits in order
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
                   west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  return $nearest
}

set faults {}
set order {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $name]
  if {$box eq ""} {
    lappend faults "$name is not placed"
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {[layer_number $layer] > [layer_number [dict get $target top_layer]]} {
    lappend faults "$name is on $layer"
  }
  if {[dict get $target pin_layer] ne "" && $layer ne [dict get $target pin_layer]} {
    lappend faults "$name is on $layer, not [dict get $target pin_layer]"
  }
  set edge [edge_of $box]
  if {$::level eq "pcs_lane"} {
    set wanted [expr {[regexp {^(rx|tx)_} $name] ? "south" : "north"}]
  } elseif {[regexp {^(rx|tx)[0-7]_} $name]} {
    set wanted south
  } elseif {[regexp {^(fec_|core_)} $name]} {
    set wanted north
  } else {
    set wanted west
  }
  if {$edge ne $wanted} {
    lappend faults "$name is on the $edge edge, not the $wanted"
  }
  if {[regexp {^(rx|tx)([0-7]?)_data\[([0-9]+)\]$} $name -> side lane bit]} {
    set lane [expr {$lane eq "" ? 0 : $lane}]
    lappend order [list $lane [expr {$side eq "rx" ? 0 : 1}] $bit [expr {([$box xMin] + [$box xMax]) / 2}] $name]
  }
}
set previous ""
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $order]]] {
  if {$previous ne "" && [lindex $pin 3] <= [lindex $previous 3]} {
    lappend faults "[lindex $pin 4] is not east of [lindex $previous 4]"
  }
  set previous $pin
}
verdict pins $faults "signal pins on their edges, [llength $order] SerDes data bits in lane and bit order"

# routing layers: no signal wire, supply wire or pin above the level's top layer
set faults {}
set top_number [layer_number [dict get $target top_layer]]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [layer_number [$layer getName]] > $top_number} {
        lappend faults "[$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [layer_number [$layer getName]] > $top_number} {
        lappend faults "[$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}
verdict layers $faults "nothing above [dict get $target top_layer]"

# scan: every flop but the reset synchronizers is a scan flop whose enable comes from scan_en; once
# stitched, the chains have the planned count, length and single domain each, run from scan_in[k] to
# scan_out[k], and none ends on a synchronizer's first stage

# the port at the root of an input pin, through buffers, inverters and clock gates, and the number of
# inversions on the way
proc port_root {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      break
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return [list "" $inversions]
}

proc domain_of {port} {
  regsub {^(rx|tx)[0-7]_clk$} $port {\1} port
  regsub {_clk$} $port {} port
  return $port
}

# scan inputs, flop data pins and ports fed from a net through buffers and inverters
proc net_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin in {SI D}} {
      lappend found [list $pin $inst]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[net_loads [$output getNet]]
      }
    }
  }
  return $found
}

proc scan_loads {net} {
  set found {}
  foreach load [net_loads $net] {
    if {[lindex $load 0] eq "SI"} {
      lappend found [lindex $load 1]
    }
  }
  return $found
}

# the flop or port that drives a data pin through buffers and inverters
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc flop_domain {inst} {
  return [domain_of [lindex [port_root [$inst findITerm CLK]] 0]]
}

set faults {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    lassign [port_root [$inst findITerm SE]] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
      lappend faults "[$inst getName] takes its scan enable from [expr {$port eq "" ? "logic" : $port}][expr {$inversions % 2 ? " inverted" : ""}], not scan_en"
    }
  } elseif {[regexp {^DFF} $master] && ![string match DFFASRHQN* $master]} {
    lappend faults "[$inst getName] ($master) is not a scan flop"
  } elseif {[string match DFFASRHQN* $master] && ![string match *reset* [$inst getName]]} {
    lappend faults "[$inst getName] has an asynchronous reset but is no reset synchronizer"
  }
}

set stitched 0
set chains {}
set flops {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] || $chain >= [dict get $target chains]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set stitched 1
  set length 0
  set domains {}
  set last ""
  set next [scan_loads $net]
  while {[llength $next] == 1} {
    set inst [lindex $next 0]
    if {[dict exists $flops [$inst getName]]} {
      lappend faults "chain $chain meets [$inst getName] a second time"
      break
    }
    dict set flops [$inst getName] $chain
    incr length
    dict set domains [flop_domain $inst] 1
    set last $inst
    set next [scan_loads [[$inst findITerm QN] getNet]]
  }
  if {[llength $next] > 1} {
    lappend faults "chain $chain forks after $length flops"
  }
  if {$last eq ""} {
    lappend faults "chain $chain reaches no scan flop"
    continue
  }
  if {[list port "scan_out\[$chain\]"] ni [net_loads [[$last findITerm QN] getNet]]} {
    lappend faults "chain $chain does not end at scan_out\[$chain\]"
  }
  set source [data_source [$last findITerm D]]
  if {[string match *stage1* [$last getName]] ||
      ([lindex $source 0] eq "flop" && [flop_domain [lindex $source 1]] ne [flop_domain $last])} {
    lappend faults "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  if {$length > $longest_chain} {
    lappend faults "chain $chain holds $length flops, over $longest_chain"
  }
  if {[dict size $domains] != 1} {
    lappend faults "chain $chain mixes the domains [dict keys $domains]"
  }
  lappend chains $chain [lindex [dict keys $domains] 0] $length
}
if {$stitched} {
  set counts {}
  foreach {chain domain length} $chains {
    dict incr counts $domain
  }
  if {[llength $chains] / 3 != [dict get $target chains]} {
    lappend faults "[expr {[llength $chains] / 3}] chains are stitched"
  }
  dict for {domain count} [dict get $target domains] {
    if {![dict exists $counts $domain] || [dict get $counts $domain] != $count} {
      lappend faults "$domain has [expr {[dict exists $counts $domain] ? [dict get $counts $domain] : 0}] chains, not $count"
    }
  }
  if {[dict size $flops] != $scan_flops} {
    lappend faults "[dict size $flops] of $scan_flops scan flops are on a chain"
  }
  set lengths [lmap {chain domain length} $chains {set length}]
  set detail "[expr {[llength $chains] / 3}] chains, longest [tcl::mathfunc::max {*}$lengths] flops"
} else {
  set detail "$scan_flops scan flops on scan_en, chains not stitched at this stage"
}
verdict scan $faults $detail

puts "$failures of 8 checks failed"
if {$failures > 0} {
  exit 1
}
