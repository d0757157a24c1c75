set db [ord::get_db]
set block [ord::get_db_block]
set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# cells fixed in place and blockages, which a new trunk cell must not overlap
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# a cell on the row nearest the point, at the free site nearest the point, fixed there; rows and
# obstacles are searched within 20 um of the point
proc place_near {inst x y} {
  global block unit fixed_boxes
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set want_x [expr {round($x * $unit)}]
  set want_y [expr {round($y * $unit)}]
  set reach [expr {round(20 * $unit)}]
  set near {}
  foreach fixed $fixed_boxes {
    lassign $fixed x0 y0 x1 y1
    if {$x1 > $want_x - $reach - $width && $x0 < $want_x + $reach + $width &&
        $y1 > $want_y - $reach - $height && $y0 < $want_y + $reach + $height} {
      lappend near $fixed
    }
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $want_y) > $reach || [$box xMax] < $want_x - $reach || [$box xMin] > $want_x + $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_x [$box xMin]
    set sites [expr {([$box xMax] - $row_x - $width) / $site}]
    if {$sites < 0} {
      continue
    }
    set first [expr {max(0, min($sites, round(double($want_x - $width / 2 - $row_x) / $site)))}]
    for {set step 0} {$step <= 2 * $sites} {incr step} {
      set offset [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
      set index [expr {$first + $offset}]
      if {$index < 0 || $index > $sites} {
        continue
      }
      set cell_x [expr {$row_x + $index * $site}]
      set cost [expr {abs($cell_x + $width / 2 - $want_x) + abs([$box yMin] + $height / 2 - $want_y)}]
      if {($best ne "" && $cost >= [lindex $best 0]) || abs($cell_x - $want_x) > $reach} {
        break
      }
      set free 1
      foreach fixed $near {
        lassign $fixed x0 y0 x1 y1
        if {$cell_x < $x1 && $x0 < $cell_x + $width && [$box yMin] < $y1 && $y0 < [$box yMin] + $height} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $cost $cell_x [$box yMin] [$row getOrient]]
        break
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 23 "no free site within 20 um of ($x, $y) for [$inst getName]"
  }
  lassign $best cost cell_x cell_y orient
  $inst setOrient $orient
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus FIRM
  lappend fixed_boxes [list $cell_x $cell_y [expr {$cell_x + $width}] [expr {$cell_y + $height}]]
}

proc pin_center {iterm} {
  global unit
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]]
}

# a net is never named like a cell: a parasitics node such as core_trunk_root:7 is read as a pin of
# the cell of that name, and the net loses its parasitics
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name cell input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_near $inst $x $y
  return $inst
}

# regional gates on the core clock: a lane gate by the partition that it clocks, the other three
# by their position in the middle channel. Each becomes the same low-threshold ICG of double drive.
set gate_cell ICGx2_ASAP7_75t_L
set core_port [$block findBTerm core_clk]
set core_net [$core_port getNet]
set lane_gates {}
set middle_gates {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster [$db findMaster $gate_cell]
  lassign [pin_center $iterm] x y
  set partition ""
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "pcs_lane"} {
      set partition [$load getInst]
    }
  }
  if {$partition ne ""} {
    lappend lane_gates [list $x $y $inst]
  } else {
    lappend middle_gates [list $x $y $inst]
  }
}
set lane_gates [lsort -real -index 0 $lane_gates]
if {[llength $lane_gates] != 8 || [llength $middle_gates] != 3} {
  utl::error FLW 20 "expected 8 lane gates and 3 middle gates on core_clk, found [llength $lane_gates] and [llength $middle_gates]"
}

# every other load of the core clock goes to the always-on tap
set always_on_loads {}
foreach iterm [$core_net getITerms] {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend always_on_loads $iterm
  }
}

# trunk: a root buffer under the clock pin, then a balanced tree of two buffer levels along the row
# above the partitions, whose branch points fall in the channels between lanes. The middle gates get
# a branch of the same depth that runs beside the west branch, its first cell beside the west branch
# buffer and its second beside the lanes 2 and 3 buffer, so that its wires match the long branches.
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_leaf_cell BUFx12f_ASAP7_75t_L
lassign [pin_center [lindex [$core_port getBPins] 0]] pin_x pin_y
set gate_row_y [lindex [lindex $lane_gates 0] 1]
set middle_low_y [tcl::mathfunc::min {*}[lmap gate $middle_gates {lindex $gate 1}]]
set trunk_nets [list $core_net]

set root_net [new_net core_trunk_root]
new_buffer core_trunk_root $trunk_cell $core_net $root_net $pin_x [expr {$pin_y - 1.0}]
lappend trunk_nets $root_net

foreach side {west east} first {0 4} {
  set side_gates [lrange $lane_gates $first [expr {$first + 3}]]
  set branch_x [expr {([lindex [lindex $side_gates 0] 0] + [lindex [lindex $side_gates 3] 0]) / 2}]
  set branch_net [new_net core_trunk_$side]
  new_buffer core_trunk_$side $trunk_cell $root_net $branch_net $branch_x $gate_row_y
  lappend trunk_nets $branch_net
  foreach pair {0 2} {
    lassign [lindex $side_gates $pair] x0 y0 gate0
    lassign [lindex $side_gates [expr {$pair + 1}]] x1 y1 gate1
    set lanes "[expr {$first + $pair}][expr {$first + $pair + 1}]"
    set leaf_net [new_net core_trunk_lanes$lanes]
    new_buffer core_trunk_lanes$lanes $trunk_leaf_cell $branch_net $leaf_net [expr {($x0 + $x1) / 2}] $gate_row_y
    lappend trunk_nets $leaf_net
    foreach gate [list $gate0 $gate1] {
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
    }
  }
}

set west_box [[$block findInst core_trunk_west] getBBox]
set pair_box [[$block findInst core_trunk_lanes23] getBBox]
set branch_net [new_net core_trunk_middle]
new_buffer core_trunk_middle $trunk_cell $root_net $branch_net \
  [expr {([$west_box xMin] + [$west_box xMax]) / 2 / $unit}] [expr {[$west_box yMax] / $unit + 0.1}]
lappend trunk_nets $branch_net
set leaf_net [new_net core_trunk_regions]
new_buffer core_trunk_regions $trunk_cell $branch_net $leaf_net \
  [expr {([$pair_box xMin] + [$pair_box xMax]) / 2 / $unit}] [expr {[$pair_box yMax] / $unit + 0.1}]
lappend trunk_nets $leaf_net
foreach gate $middle_gates {
  set clock_pin [[lindex $gate 2] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf_net
}

# always-on taps: one beside the middle gates on their trunk node, and one beside each lane pair's
# trunk buffer on that pair's net, so every tree starts level with the gates. Each always-on
# register goes to the nearest tap. With one tap in the middle, the enable and reset flops beside
# the far lane gates hung on leaf nets up to 250 um long, which routed on M2 and M3 reached them
# 100 ps after the rest.
set tap_cell BUFx8_ASAP7_75t_L
lassign [pin_center [[lindex [lindex $middle_gates 0] 2] findITerm CLK]] middle_x middle_y
set taps [list [list core_always_on_tap core_always_on $leaf_net $middle_x [expr {$middle_low_y - 1.0}]]]
foreach lanes {01 23 45 67} {
  set pair [$block findInst core_trunk_lanes$lanes]
  set box [$pair getBBox]
  lappend taps [list core_always_on_tap$lanes core_always_on$lanes [[$pair findITerm Y] getNet] \
    [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] [expr {[$box yMax] / $unit + 0.1}]]
}
set always_on_nets {}
foreach tap $taps {
  lassign $tap name net_name trunk_net x y
  set net [new_net $net_name]
  new_buffer $name $tap_cell $trunk_net $net $x $y
  lappend always_on_nets $net
}
foreach iterm $always_on_loads {
  lassign [pin_center $iterm] x y
  set nearest ""
  foreach tap $taps net $always_on_nets {
    set distance [expr {abs($x - [lindex $tap 3]) + abs($y - [lindex $tap 4])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
  }
  $iterm disconnect
  $iterm connect [lindex $nearest 1]
}

# triple width and double spacing for the trunk on M6 and M7: the rule deck forbids a wire width that
# is an even multiple of the minimum (M6.W.3 and M7.W.3 at double width in r39). The LEF's spacing
# table asks 0.072 um beside a wire this wide, and the router held other nets to the rule's 0.064 um
# (r55: 389 M6 and 24 M7 spacing markers at sign-off). Triple spacing at triple width stopped this
# stage's global route (GRT-0229, an edge's usage wrapping below zero), and the minimum width at
# triple spacing (r57) took the extracted trunk arrival from 172.9-181.3 ps to 176.2-231.9 ps at SS
# (55.7 ps apart), past what the ECO's tree matching can take up (FLW-0044).
create_ndr -name trunk_wide -width {M6:M7 *3} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr trunk_wide -net [$net getName]
}

# SRAM clock pins come off the deskew tree while it is built, since the tree builder would give the
# macros a tree of their own and clock them well ahead of their registers
set gate_nets {}
foreach gate [concat $lane_gates $middle_gates] {
  lappend gate_nets [[[lindex $gate 2] findITerm GCLK] getNet]
}
set macro_pins {}
foreach net $gate_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $macros} {
      lappend macro_pins $iterm $net
      $iterm disconnect
    }
  }
}

# region spines: the deskew, check and transmit gates stand in the middle channel and each clocks
# registers along the whole strip. As the trunk, each gets placed buffers in two balanced levels,
# ending in a tap over each lane pair, and the tree builder works below the taps only. Built by the
# tree builder from the gate, these trees reached 622.6 ps at the far SRAMs (r39).
set spine_cell BUFx16f_ASAP7_75t_L
set pair_points {}
foreach lanes {01 23 45 67} {
  set box [[$block findInst core_trunk_lanes$lanes] getBBox]
  lappend pair_points [expr {([$box xMin] + [$box xMax]) / 2 / $unit}]
}
set branch_points {}
foreach side {west east} {
  set box [[$block findInst core_trunk_$side] getBBox]
  lappend branch_points [expr {([$box xMin] + [$box xMax]) / 2 / $unit}]
}
set spine_taps {}
set spine_tap_cells {}
foreach gate $middle_gates {
  set inst [lindex $gate 2]
  if {![regexp {g_region\\?\[([0-9]+)\\?\]} [$inst getName] -> region]} {
    utl::error FLW 24 "no region index in [$inst getName]"
  }
  set gate_net [[$inst findITerm GCLK] getNet]
  lassign [pin_center [$inst findITerm GCLK]] gate_x gate_y

  set groups [dict create 0 {} 1 {} 2 {} 3 {}]
  foreach iterm [$gate_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [pin_center $iterm] x y
    set nearest 0
    foreach point $pair_points index {0 1 2 3} {
      if {abs($x - $point) < abs($x - [lindex $pair_points $nearest])} {
        set nearest $index
      }
    }
    dict lappend groups $nearest $iterm
  }

  set root_net [new_net core_spine${region}_root]
  set root [new_buffer core_spine${region}_root $spine_cell $gate_net $root_net [expr {$gate_x + 2.0}] $gate_y]
  assign_ndr -ndr trunk_wide -net [$root_net getName]
  foreach side {west east} branch_x $branch_points first {0 2} {
    set branch_net [new_net core_spine${region}_$side]
    new_buffer core_spine${region}_$side $spine_cell $root_net $branch_net $branch_x $gate_y
    assign_ndr -ndr trunk_wide -net [$branch_net getName]
    foreach index [list $first [expr {$first + 1}]] {
      set loads [dict get $groups $index]
      if {[llength $loads] == 0} {
        continue
      }
      set sum_y 0.0
      foreach load $loads {
        set sum_y [expr {$sum_y + [lindex [pin_center $load] 1]}]
      }
      set tap_net [new_net core_spine${region}_tap$index]
      foreach load $loads {
        $load disconnect
        $load connect $tap_net
      }
      new_buffer core_spine${region}_tap$index $spine_cell $branch_net $tap_net \
        [lindex $pair_points $index] [expr {$sum_y / [llength $loads]}]
      lappend spine_taps $tap_net
      lappend spine_tap_cells core_spine${region}_tap$index
    }
  }
}

# trees below the gates, on the always-on tap and on the register port's clock. Their upper levels
# route on M6 and M7 with the trunk, so the estimates take M6 for every clock wire.
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_root_cell BUFx16f_ASAP7_75t_L
set_wire_rc -clock -layer M6

# the tree builder splits the net list at spaces and takes each name as the database writes it. It
# gets no dummy loads: with two corners loaded it finds no layout for its dummy cell (CTS-0118), and
# the leaves are levelled below. Leaf clusters of 12 sinks within 25 um: at 20 within 40 um, routed
# leaf nets in the transmit distribution reached 330.7 ps of slew at TT (r39). At 10 within 18 um
# the stage's global route gave up the non-default rule of spine nets and did not converge (r44).
set mgmt_net [[$block findBTerm mgmt_clk] getNet]
set lane_gate_nets [lrange $gate_nets 0 7]
set tree_nets [join [lmap net [concat $lane_gate_nets $spine_taps $always_on_nets [list $mgmt_net]] {$net getName}]]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_cells -root_buf $tree_root_cell \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 -dont_use_dummy_load

# leaf buffers to their registers. The builder places each leaf buffer at a point of its H-tree, and
# the legaliser then moves one that falls on an SRAM to the SRAM's halo edge, so in r44 96 of 473 leaf
# buffers stood more than 20 um from the middle of their registers (up to 44 um). Those leaves gave
# the clock-pin slew at TT (156.4 ps on 120 pins) and the port-register skew (a north port register
# 79 ps after the mean, on a leaf buffer 28 um away). Each leaf buffer goes to the middle of its loads.
set recentered 0
foreach net [concat $gate_nets $always_on_nets [list $mgmt_net]] {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[$iterm getIoType] ne "INPUT" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend pending [$output getNet]
      set sum_x 0.0
      set sum_y 0.0
      set loads 0
      set leaf 1
      foreach load [[$output getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        if {[[$load getInst] findITerm Y] ne "NULL" || [[[$load getInst] getMaster] isBlock]} {
          set leaf 0
          break
        }
        lassign [pin_center $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
      if {!$leaf || $loads == 0} {
        continue
      }
      set x [expr {$sum_x / $loads}]
      set y [expr {$sum_y / $loads}]
      lassign [pin_center $output] now_x now_y
      if {abs($now_x - $x) + abs($now_y - $y) > 5.0} {
        place_near $inst $x $y
        $inst setPlacementStatus PLACED
        incr recentered
      }
    }
  }
}
puts "leaf buffers moved to their registers: $recentered"

# tree cells that the builder dropped in a channel between partitions go up to the strip above, so
# that no tree net has to climb to M6 between the partitions, where the straps leave no room
set strip_y [expr {$gate_row_y + 0.5}]
foreach net [concat $gate_nets $always_on_nets [list $mgmt_net]] {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[$iterm getIoType] ne "INPUT" || $output eq "NULL"} {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
      lassign [pin_center $iterm] x y
      if {$y < $gate_row_y} {
        place_near $inst $x $strip_y
        $inst setPlacementStatus PLACED
      }
    }
  }
}

# each SRAM gets a leaf buffer of its own beside its clock pins, the strongest tree cell, on the
# input net of the deskew tree's leaf buffer nearest to it, so the macro is clocked at the registers'
# depth. The nearest leaf can be 80 um away, and the upper net crosses that distance better than a
# leaf buffer loaded with two 25 fF clock pins. These buffers are not lifted with the other leaves,
# which leaves the SRAMs a little early, and that serves their 50 ps hold time.
proc tree_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set output [[$iterm getInst] findITerm Y]
      if {[$iterm getIoType] ne "INPUT" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend found [$iterm getInst]
      lappend pending [$output getNet]
    }
  }
  return $found
}

proc is_leaf_buffer {buffer} {
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$load getIoType] eq "INPUT" && [[$load getInst] findITerm Y] eq "NULL"} {
      return 1
    }
  }
  return 0
}

set macro_nets {}
foreach {iterm net} $macro_pins {
  dict lappend macro_nets [[$iterm getInst] getName] $net $iterm
}
set count 0
dict for {name pins} $macro_nets {
  incr count
  set points {}
  foreach {net iterm} $pins {
    lappend points {*}[pin_center $iterm]
  }
  set x [expr {([lindex $points 0] + [lindex $points end-1]) / 2}]
  set y [expr {([lindex $points 1] + [lindex $points end]) / 2}]
  set nearest ""
  foreach buffer [tree_buffers [lindex $pins 0]] {
    if {![is_leaf_buffer $buffer]} {
      continue
    }
    lassign [pin_center [$buffer findITerm A]] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $buffer]
    }
  }
  set model [lindex $nearest 1]
  set clock_net [new_net core_sram_clock$count]
  set leaf [new_buffer core_sram_clock$count [lindex $tree_cells end] [[$model findITerm A] getNet] \
    $clock_net $x $y]
  $leaf setPlacementStatus PLACED
  foreach {net iterm} $pins {
    $iterm connect $clock_net
  }
}

# the partition's own core latency, from its clock pin to its registers, as its timing model gives it
set lane_lib [open [block_lib pcs_lane SS]]
set lane_text [read $lane_lib]
close $lane_lib
set start [string first {pin("core_clk")} $lane_text]
set clock_pin_text [string range $lane_text $start [expr {$start + 2000}]]
if {$start < 0 ||
    ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_pin_text -> lane_min] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_pin_text -> lane_max]} {
  utl::error FLW 21 "no clock tree latency on core_clk in [block_lib pcs_lane SS]"
}
set lane_middle [expr {($lane_min + $lane_max) / 2}]

# rising arrival at every sink below a gate or the tap at the slow corner, a partition's registers
# taken at the middle of its own latency
proc tree_latency {net} {
  global lane_middle
  set arrivals {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL"} {
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {[[$inst getMaster] getName] eq "pcs_lane"} {
        set arrival [expr {$arrival + $lane_middle}]
      }
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set sum [tcl::mathop::+ {*}$arrivals]
  return [list [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] [llength $arrivals]]
}

proc latency_table {title} {
  global roots clock_report
  puts $clock_report "$title"
  puts $clock_report [format "%-36s %6s %8s %8s %8s" "gate or tap" sinks min mean max]
  set means {}
  foreach root $roots {
    lassign [tree_latency [$root getNet]] low mean high count
    set name [[$root getInst] getName]
    regexp {g_region\\?\[([0-9]+)\\?\]} $name -> name
    puts $clock_report [format "%-36s %6d %8.1f %8.1f %8.1f" $name $count $low $mean $high]
    dict set means $root $mean
  }
  puts $clock_report ""
  flush $clock_report
  return $means
}

# mean arrival at the registers and macros that a leaf buffer drives
proc leaf_mean {buffer} {
  set sum 0.0
  set count 0
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$load getIoType] ne "INPUT" || [[$load getInst] findITerm Y] ne "NULL"} {
      continue
    }
    set sum [expr {$sum + [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / max($count, 1)}]
}

# global routes as the route stage makes them, the trunk first
# Leaf nets route on M2 to M4 and the upper tree levels on M6 and M7, which no one wire RC
# estimates, so the leaves are levelled and the trees matched on these routes. Every change below
# the trunk is routed again incrementally before the next measurement. The route makes every
# net but the trunk's again, so nets are found again by name from here on.
source flow/trunk_route.tcl
detailed_placement
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set lowest [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
foreach level [list $lowest [expr {$lowest + 1}]] {
  set_global_routing_layer_adjustment [[[ord::get_db_tech] findRoutingLayer $level] getName] \
    [expr {2 * $route_adjustment}]
}
route_trunk_first -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# a buffer between a net and some of its loads, placed at the point given; odb edits, since
# insert_buffer stops on the global-route parasitics (EST-0104)
proc buffer_loads {net loads cell name x y} {
  set output [new_net $name]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  place_near $inst $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc reroute {} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# trunk branches as routed
# Each early branch gets trunk buffers ahead of its last buffer, one a round, while that brings
# its gates nearer the latest branch. A delay buffer changes a trunk net, so each round routes the
# trunk alone again and the rest around it: by increments the router would route the changed
# branch among the signal nets.
proc branch_arrivals {} {
  global trunk_branches
  set arrivals {}
  dict for {name gates} $trunk_branches {
    set sum 0.0
    foreach gate $gates {
      set sum [expr {$sum + [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
    }
    dict set arrivals $name [expr {$sum / [llength $gates]}]
  }
  return $arrivals
}

set trunk_branches {}
foreach name {lanes01 lanes23 lanes45 lanes67 regions} {
  set gates {}
  foreach iterm [[[[$block findInst core_trunk_$name] findITerm Y] getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    }
  }
  dict set trunk_branches $name $gates
}
set trunk_tolerance 4.0
set trunk_added 0
set steps {}
for {set round 1} {$round <= 4} {incr round} {
  set arrivals [branch_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early {}
  dict for {name arrival} $arrivals {
    set short [expr {$latest - $arrival}]
    if {$short > $trunk_tolerance && (![dict exists $steps $name] || $short > [dict get $steps $name] / 2)} {
      lappend early $name
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach name $early {
    incr trunk_added
    set last [$block findInst core_trunk_$name]
    set input [[$last findITerm A] getNet]
    set net [new_net core_trunk_delay$trunk_added]
    [$last findITerm A] disconnect
    [$last findITerm A] connect $net
    lassign [pin_center [$last findITerm A]] x y
    new_buffer core_trunk_delay$trunk_added $trunk_cell $input $net $x $y
    assign_ndr -ndr trunk_wide -net [$net getName]
  }
  detailed_placement
  route_trunk_first -allow_congestion
  estimate_parasitics -global_routing
  set after [branch_arrivals]
  foreach name $early {
    dict set steps $name [expr {[dict get $after $name] - [dict get $arrivals $name]}]
  }
}
set arrivals [branch_arrivals]
set trunk_summary [format "trunk branches after %d delay buffers (ps):" $trunk_added]
dict for {name arrival} $arrivals {
  append trunk_summary [format " %s %.1f" $name $arrival]
}
puts $trunk_summary

# leaves: within each tree the early leaf buffers get delay buffers ahead of them, up to the tree's
# 90th percentile, and the few later ones a stronger cell
set match_cell BUFx8_ASAP7_75t_L
set match_tolerance 6.0
set clock_report [open $build/clock.txt w]
puts $clock_report "$trunk_summary\n"
# roots of matching: the lane gates, the spine taps and the always-on taps, so that the spines' taps
# are levelled and matched one by one
set roots {}
foreach gate $lane_gates {
  lappend roots [[lindex $gate 2] findITerm GCLK]
}
foreach name $spine_tap_cells {
  lappend roots [[$block findInst $name] findITerm Y]
}
foreach tap $taps {
  lappend roots [[$block findInst [lindex $tap 0]] findITerm Y]
}
latency_table "latency at the slow corner as built, global routes (ps)"

# long upper nets
# The tree builder hung up to 23 leaf buffers on one upper net, over up to 176 um behind a spine tap
# (r76). Their far leaves got 40 to 55 ps of wire and a slow edge once routed in detail, where the
# global routes had some of them under 15 ps, and the leaf levelling then lifted whole trees toward
# them. The buffer loads of a net whose wire takes more than 15 ps on global routes, or whose loads
# span more than 50 um, are split into groups of about five, each behind a buffer at its middle.
# SRAM leaf buffers stay on the upper net, a little early for the macros' hold.
set split_cell BUFx16f_ASAP7_75t_L
set split_limit 15.0
set split_span 50.0
set split_size 5

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc wire_delay {net} {
  set start ""
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set start [pin_arrival $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set latest [expr {max($latest, [pin_arrival $iterm])}]
    }
  }
  if {$start eq ""} {
    return 0.0
  }
  return [expr {$latest - $start}]
}

# groups of nearby loads by k-means on their pins, started from loads spread along x
proc load_groups {loads count} {
  set points {}
  foreach load $loads {
    lappend points [list {*}[pin_center $load] $load]
  }
  set points [lsort -real -index 0 $points]
  set centers {}
  for {set i 0} {$i < $count} {incr i} {
    set point [lindex $points [expr {int(($i + 0.5) * [llength $points] / $count)}]]
    lappend centers [lrange $point 0 1]
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e9
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centers $i] center_x center_y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centers {}
    foreach group $groups {
      if {[llength $group] == 0} {
        lappend centers {1e9 1e9}
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      lappend centers [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  set result {}
  foreach group $groups center $centers {
    if {[llength $group] > 0} {
      lappend result [list $center [lmap point $group {lindex $point 2}]]
    }
  }
  return $result
}

# half perimeter of the loads' pins, um
proc load_span {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_center $load] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

set long_nets {}
set mixed_nets {}
foreach root [lrange $roots 8 end] {
  set pending [list [$root getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set buffers {}
    set registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {$output eq "NULL"} {
        incr registers
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }

      # an SRAM's clock buffer hangs beside the leaf buffer nearest to it, so it is split with the
      # leaves: left on the upper net, six of them (r80's first run) stayed behind on a 164 um wire
      # of 69 ps, and the levelling lifted their tree 60 ps to meet it
      lappend buffers $iterm
    }
    if {$registers > 0 && [llength $buffers] > 0} {
      lappend mixed_nets $current
    }
    if {$registers == 0 && [llength $buffers] > $split_size} {
      set delay [wire_delay $current]
      if {$delay > $split_limit || [load_span $buffers] > $split_span} {
        lappend long_nets [list $current $buffers $delay]
      }
    }
  }
}
global_route -start_incremental
set split_count 0
foreach entry $long_nets {
  lassign $entry net buffers delay
  set groups [load_groups $buffers [expr {int(ceil(double([llength $buffers]) / $split_size))}]]
  foreach group $groups {
    lassign $group center loads
    incr split_count
    buffer_loads $net $loads $split_cell core_split$split_count {*}$center
  }
}

# registers on a net that also drives buffers get a leaf buffer of their own, which the levelling
# can lift like any other leaf
set leaf_count 0
foreach net $mixed_nets {
  set registers {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] findITerm Y] eq "NULL"} {
      lappend registers $iterm
      lassign [pin_center $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  incr leaf_count
  buffer_loads $net $registers BUFx8_ASAP7_75t_L core_leaf$leaf_count \
    [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
}
reroute
puts $clock_report "upper nets split, wire delay before and after (ps)"
foreach entry $long_nets {
  lassign $entry net buffers delay
  set after 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set after [expr {max($after, [wire_delay [$output getNet]])}]
      }
    }
  }
  puts $clock_report [format "%-40s %4d loads %7.1f %7.1f" [$net getName] [llength $buffers] $delay \
    [expr {max([wire_delay $net], $after)}]]
}
puts $clock_report "buffers added: $split_count, and $leaf_count leaf buffers for registers on upper nets\n"
latency_table "latency at the slow corner with the upper nets split, global routes (ps)"

# the first pass counts 30 ps a lift buffer, above the 23.7 ps that one gave on r76's global routes,
# so that it never overshoots; the later passes count what the buffers gave
set step 30.0
set added 0

# a buffer that drives registers and buffers is no leaf to lift: its lift moved whole branches (r77's
# trial: three lifts ahead of an upper buffer of eleven leaves)
proc drives_buffers {buffer} {
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$load getIoType] eq "INPUT" && [[$load getInst] findITerm Y] ne "NULL" &&
        ![string match core_sram_clock* [[$load getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set goals {}
foreach pass {1 2 3} {
  set lifts {}
  set resized {}
  foreach root [lrange $roots 8 end] {
    set leaves {}
    foreach buffer [tree_buffers [$root getNet]] {
      if {[is_leaf_buffer $buffer] && ![drives_buffers $buffer] &&
          ![string match core_sram_clock* [$buffer getName]]} {
        lappend leaves [list [leaf_mean $buffer] $buffer]
      }
    }
    set leaves [lsort -real -index 0 $leaves]
    if {![dict exists $goals $root]} {
      dict set goals $root [lindex [lindex $leaves [expr {int(0.9 * ([llength $leaves] - 1))}]] 0]
    }
    set goal [dict get $goals $root]
    foreach leaf $leaves {
      lassign $leaf mean buffer
      if {$pass == 1 && $mean > $goal + $match_tolerance} {
        lappend resized $buffer
      } elseif {$goal - $mean > $match_tolerance} {
        set count [expr {max(1, int(($goal - $mean) / $step))}]
        lappend lifts [list $buffer $count $mean]
      }
    }
  }
  global_route -start_incremental
  foreach buffer $resized {
    set index [lsearch $tree_cells [[$buffer getMaster] getName]]
    if {$index >= 0 && $index < [llength $tree_cells] - 1} {
      $buffer swapMaster [$db findMaster [lindex $tree_cells $index+1]]
    }
  }
  foreach lift $lifts {
    lassign $lift buffer count mean
    lassign [pin_center [$buffer findITerm A]] x y
    for {set i 0} {$i < $count} {incr i} {
      incr added
      buffer_loads [[$buffer findITerm A] getNet] [list [$buffer findITerm A]] $match_cell core_lift$added $x $y
    }
  }
  reroute
  set gained 0.0
  set lifted 0
  foreach lift $lifts {
    lassign $lift buffer count mean
    set gained [expr {$gained + [leaf_mean $buffer] - $mean}]
    incr lifted $count
  }
  if {$lifted > 0} {
    set step [expr {max(5.0, $gained / $lifted)}]
  }
}
puts $clock_report "leaf buffers lifted by $added delay buffers ([format %.1f $step] ps each)\n"

# trees: each one is brought up to the latest by buffers added right behind its gate or the tap,
# one a round on every tree still short, until the next one would overshoot by more than it cures
set means [latency_table "latency at the slow corner with the leaves levelled, global routes (ps)"]
set target [tcl::mathfunc::max {*}[dict values $means]]
set short {}
set index 0
foreach root $roots {
  incr index
  if {$target - [dict get $means $root] > $match_tolerance} {
    dict set short $root [list $index 0 0.0]
  }
}
for {set round 1} {$round <= 40 && [dict size $short] > 0} {incr round} {
  global_route -start_incremental
  dict for {root state} $short {
    lassign $state index count step
    incr count
    lassign [pin_center $root] x y
    set loads {}
    foreach load [[$root getNet] getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend loads $load
      }
    }
    buffer_loads [$root getNet] $loads $match_cell core_match${index}_$count $x $y
    dict set short $root [list $index $count $step]
  }
  reroute
  dict for {root state} $short {
    lassign $state index count step
    set before [dict get $means $root]
    set mean [lindex [tree_latency [$root getNet]] 1]
    dict set means $root $mean
    set step [expr {$mean - $before}]
    if {$target - $mean <= $match_tolerance || $target - $mean <= $step / 2} {
      dict unset short $root
    } else {
      dict set short $root [list $index $count $step]
    }
  }
}
dict for {root state} $short {
  utl::warn FLW 22 [format "%s stays %.1f ps short of the latest tree" [[$root getInst] getName] \
    [expr {$target - [dict get $means $root]}]]
}
latency_table "latency at the slow corner after matching to [format %.1f $target] ps, global routes"

# test_mode delay chain
# In scan shift test_mode is timed into the gates' test enables and the lanes' scan_mode pins
# against clocks that arrive through the trunk (hold -98.6 ps at SS and -78.4 ps at FF, r41), while
# the flow holds it constant and repairs nothing on it. Four hold cells go behind its port buffer,
# and a buffer drives the loads: three added about 190 ps at SS and 100 ps at FF at the nearest
# gates, 22 ps more than r41's miss at FF.
global_route -start_incremental
set test_driver [[$block findInst port_buffer_test_mode] findITerm Y]
lassign [pin_center $test_driver] x y
set test_net [$test_driver getNet]
foreach {index cell} {1 HB4xp67_ASAP7_75t_L 2 HB4xp67_ASAP7_75t_L 3 HB4xp67_ASAP7_75t_L 4 HB4xp67_ASAP7_75t_L 5 BUFx4_ASAP7_75t_L} {
  set loads {}
  foreach load [$test_net getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      lappend loads $load
    }
  }
  set delay [buffer_loads $test_net $loads $cell test_mode_delay$index $x $y]
  set test_net [[$delay findITerm Y] getNet]
}
reroute

puts $clock_report [format "%-48s %8s %8s" "gate clock pin" arrival slew]
set arrivals {}
foreach gate [concat $lane_gates $middle_gates] {
  set pin [get_pins [[lindex $gate 2] getName]/CLK]
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  puts $clock_report [format "%-48s %8.1f %8.1f" [get_full_name $pin] $arrival [get_property $pin slew_max_rise]]
}
puts $clock_report [format "trunk: latest %.1f ps, spread %.1f ps (global routes)" \
  [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
close $clock_report
