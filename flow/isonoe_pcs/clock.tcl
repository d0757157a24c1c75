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

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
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

# always-on tap beside the middle gates, on the same trunk node, so its tree starts level with them
set tap_cell BUFx8_ASAP7_75t_L
set always_on_net [new_net core_always_on]
lassign [pin_center [[lindex [lindex $middle_gates 0] 2] findITerm CLK]] middle_x middle_y
new_buffer core_always_on_tap $tap_cell $leaf_net $always_on_net $middle_x [expr {$middle_low_y - 1.0}]
foreach iterm $always_on_loads {
  $iterm disconnect
  $iterm connect $always_on_net
}

# double width and spacing for the trunk on M6 and M7
create_ndr -name trunk_double -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr trunk_double -net [$net getName]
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

# trees below the gates, on the always-on tap and on the register port's clock. Their upper levels
# route on M6 and M7 with the trunk, so the estimates take M6 for every clock wire.
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_root_cell BUFx16f_ASAP7_75t_L
set_wire_rc -clock -layer M6

# the tree builder splits the net list at spaces and takes each name as the database writes it. It
# gets no dummy loads: with two corners loaded it finds no layout for its dummy cell (CTS-0118), and
# the leaves are levelled below.
set mgmt_net [[$block findBTerm mgmt_clk] getNet]
set tree_nets [join [lmap net [concat $gate_nets [list $always_on_net $mgmt_net]] {$net getName}]]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_cells -root_buf $tree_root_cell \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -dont_use_dummy_load

# tree cells that the builder dropped in a channel between partitions go up to the strip above, so
# that no tree net has to climb to M6 between the partitions, where the straps leave no room
set strip_y [expr {$gate_row_y + 0.5}]
foreach net [concat $gate_nets [list $always_on_net $mgmt_net]] {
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

# leaves: within each tree the early leaf buffers get delay buffers ahead of them, up to the tree's
# 90th percentile, and the few later ones a stronger cell, because the tree builder leaves over
# 100 ps between the near and far leaves of these strip-wide trees
set match_cell BUFx8_ASAP7_75t_L
set match_tolerance 8.0
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_report [open $build/clock.txt w]
set roots {}
foreach gate [concat $lane_gates $middle_gates] {
  lappend roots [[lindex $gate 2] findITerm GCLK]
}
lappend roots [[$block findInst core_always_on_tap] findITerm Y]
latency_table "latency at the slow corner as built (ps)"

set step 20.0
set added 0
set goals {}
foreach pass {1 2} {
  set lifts {}
  foreach root [lrange $roots 8 end] {
    set leaves {}
    foreach buffer [tree_buffers [$root getNet]] {
      if {[is_leaf_buffer $buffer] && ![string match core_sram_clock* [$buffer getName]]} {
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
        set index [lsearch $tree_cells [[$buffer getMaster] getName]]
        if {$index >= 0 && $index < [llength $tree_cells] - 1} {
          $buffer swapMaster [$db findMaster [lindex $tree_cells $index+1]]
        }
      } elseif {$goal - $mean > $match_tolerance} {
        set count [expr {max(1, int(($goal - $mean) / $step))}]
        lappend lifts [list $buffer $count $mean]
      }
    }
  }
  foreach lift $lifts {
    lassign $lift buffer count mean
    lassign [pin_center [$buffer findITerm A]] x y
    for {set i 0} {$i < $count} {incr i} {
      incr added
      insert_buffer -buffer_cell $match_cell -net [[[$buffer findITerm A] getNet] getName] \
        -load_pins [get_pins [$buffer getName]/A] -location [list $x $y] -buffer_name core_lift$added
    }
  }
  detailed_placement
  estimate_parasitics -placement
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
latency_table "latency at the slow corner with the leaves levelled (ps)"

# trees: each one is brought up to the latest by buffers added one at a time right behind its gate
# or the tap, until the next one would overshoot by more than it cures. The first buffer can add
# little, since it relieves a gate that drove the tree's root by itself.
set means [latency_table "latency at the slow corner before matching (ps)"]
set target [tcl::mathfunc::max {*}[dict values $means]]
set index 0
foreach root $roots {
  incr index
  set mean [dict get $means $root]
  lassign [pin_center $root] x y
  set added 0
  set step 0.0
  while {$target - $mean > $match_tolerance && $target - $mean > $step / 2 && $added < 40} {
    incr added
    insert_buffer -buffer_cell $match_cell -net [[$root getNet] getName] -location [list $x $y] \
      -buffer_name core_match${index}_$added
    estimate_parasitics -placement
    set before $mean
    lassign [tree_latency [$root getNet]] low mean
    set step [expr {$mean - $before}]
  }
  if {$added >= 40} {
    utl::warn FLW 22 [format "%s stays %.1f ps short of the latest tree after %d buffers" \
      [[$root getInst] getName] [expr {$target - $mean}] $added]
  }
}
detailed_placement
estimate_parasitics -placement
latency_table "latency at the slow corner after matching to [format %.1f $target] ps"

puts $clock_report [format "%-48s %8s %8s" "gate clock pin" arrival slew]
set arrivals {}
foreach gate [concat $lane_gates $middle_gates] {
  set pin [get_pins [[lindex $gate 2] getName]/CLK]
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  puts $clock_report [format "%-48s %8.1f %8.1f" [get_full_name $pin] $arrival [get_property $pin slew_max_rise]]
}
puts $clock_report [format "trunk: latest %.1f ps, spread %.1f ps (placement estimate)" \
  [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
close $clock_report
