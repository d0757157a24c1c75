# core trees matched again on the extracted routes
# The clock stage matches the trees on global routes, and extracted the region trees came out 30 to
# 60 ps later than the lanes (r52: 463.0 to 624.0 ps over every core sink). Here each tree's chain of
# match buffers behind its gate or tap is shortened or lengthened to one target, and the SRAM leaf
# buffers that hang on a long upper net get a driver of their own. Changed nets are routed again
# with the ECO's other changes.
set match_cell BUFx8_ASAP7_75t_L
set window_end 590.0
set clock_changed {}

set lane_lib [open [block_lib pcs_lane SS]]
set lane_text [read $lane_lib]
close $lane_lib
set start [string first {pin("core_clk")} $lane_text]
set clock_pin_text [string range $lane_text $start [expr {$start + 2000}]]
if {$start < 0 ||
    ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_pin_text -> lane_min] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_pin_text -> lane_max]} {
  utl::error FLW 43 "no clock tree latency on core_clk in [block_lib pcs_lane SS]"
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# earliest, mean and latest arrival below a net, a lane's registers at its own latency range, the
# SRAM clock pins apart
proc tree_arrivals {net} {
  global lane_min lane_max
  set low 1e9
  set high -1e9
  set sum 0.0
  set count 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [input_loads $current] {
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL"} {
        if {[$output getNet] ne "NULL" && ![string match core_sram_clock* [$inst getName]]} {
          lappend pending [$output getNet]
        }
        continue
      }
      set arrival [pin_arrival $iterm]
      if {[[$inst getMaster] getName] eq "pcs_lane"} {
        set low [expr {min($low, $arrival + $lane_min)}]
        set high [expr {max($high, $arrival + $lane_max)}]
        set arrival [expr {$arrival + ($lane_min + $lane_max) / 2}]
      } else {
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
      }
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [list $low [expr {$sum / max($count, 1)}] $high $count]
}

# lift buffers ahead of late leaves
# The clock stage lifts the leaves of each tree to the tree's 90th percentile. On r75 a spine tap's
# tree then read 531.7 to 599.1 ps on the extracted routes with no match buffer left to take out,
# and its latest leaves sat behind lift buffers fed by a slow upper net. The lift buffer right ahead
# of a leaf buffer whose registers end after the window comes out again.
set block [ord::get_db_block]
set lifts_removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set latest -1e9
  foreach load [input_loads [[$inst findITerm Y] getNet]] {
    set latest [expr {max($latest, [pin_arrival $load])}]
  }
  set input_net [[$inst findITerm A] getNet]
  if {$latest <= $window_end || [llength [input_loads $input_net]] != 1} {
    continue
  }
  set lift ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match core_lift* [[$iterm getInst] getName]]} {
      set lift [$iterm getInst]
    }
  }
  if {$lift eq ""} {
    continue
  }
  set lift_name [$lift getName]
  set upper [[$lift findITerm A] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $upper
  odb::dbInst_destroy $lift
  odb::dbNet_destroy $input_net
  lappend clock_changed $upper
  incr lifts_removed
  puts [format "  %s: registers up to %.1f ps, %s taken out" [$inst getName] $latest $lift_name]
}
puts "lift buffers taken out ahead of late leaves: $lifts_removed"

# roots: the lane gates, the spine taps and the always-on taps, each with its match chain
set roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *u_regional_gate/u_gate/u_icg $name]} {
    set gclk [$inst findITerm GCLK]
    set lane_gate 0
    foreach load [input_loads [$gclk getNet]] {
      if {[string match core_match* [[$load getInst] getName]] ||
          [[[$load getInst] getMaster] getName] eq "pcs_lane"} {
        set lane_gate 1
      }
    }
    if {$lane_gate} {
      lappend roots $gclk
    }
  } elseif {[regexp {^core_spine[0-9]+_tap[0-9]$} $name] || [string match core_always_on_tap* $name]} {
    lappend roots [$inst findITerm Y]
  }
}

set plan {}
foreach root $roots {
  set chain {}
  set delays {}
  set net [$root getNet]
  while 1 {
    set loads [input_loads $net]
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match core_match* [$first getName]]} {
      break
    }
    lappend chain $first
    lappend delays [expr {[pin_arrival [$first findITerm Y]] - [pin_arrival [$first findITerm A]]}]
    set net [[$first findITerm Y] getNet]
  }
  set step 24.0
  if {[llength $delays] > 0} {
    set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  dict set plan $root [list $chain $step {*}[tree_arrivals [$root getNet]]]
}

# the target: the mean arrival that gives the narrowest window over every tree once each chain
# is changed by whole buffers, with its end at most window_end. Of the windows within 2 ps of the
# narrowest the one that ends first is taken: on r82's first ECO the narrowest lay two match buffers
# above every tree (target 546.0 ps), 46 buffers that lifted the SRAM clocks to 593 ps against the
# 600 ps insertion limit.
set windows {}
for {set target 470.0} {$target <= 580.0} {set target [expr {$target + 1.0}]} {
  set low 1e9
  set high -1e9
  dict for {root item} $plan {
    lassign $item chain step tree_low mean tree_high
    set change [expr {max(-[llength $chain], round(($target - $mean) / $step))}]
    set low [expr {min($low, $tree_low + $change * $step)}]
    set high [expr {max($high, $tree_high + $change * $step)}]
  }
  if {$high <= $window_end} {
    lappend windows [list $target [expr {$high - $low}] $low $high]
  }
}
if {[llength $windows] == 0} {
  utl::error FLW 44 "no target keeps every core tree within $window_end ps"
}
set narrowest [lindex [lsort -real -index 1 $windows] 0 1]
set best ""
foreach window $windows {
  if {[lindex $window 1] <= $narrowest + 2.0 && ($best eq "" || [lindex $window 3] < [lindex $best 3])} {
    set best $window
  }
}
lassign $best target width low high
puts [format "core trees: target %.1f ps, %.1f to %.1f ps expected (%.1f ps; narrowest %.1f ps)" $target $low $high \
  $width $narrowest]

# chains shortened from their first buffer, lengthened at their root
set added 0
set removed 0
dict for {root item} $plan {
  lassign $item chain step tree_low mean tree_high
  set change [expr {max(-[llength $chain], round(($target - $mean) / $step))}]
  set root_net [$root getNet]
  for {set i 0} {$i < -$change} {incr i} {
    set buffer [lindex $chain $i]
    set output [[$buffer findITerm Y] getNet]
    foreach load [input_loads $output] {
      $load disconnect
      $load connect $root_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  lassign [pin_point $root] x y
  for {set i 0} {$i < $change} {incr i} {
    incr added
    set loads [input_loads $root_net]
    set net [odb::dbNet_create $block core_rematch${added}_net]
    $net setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $match_cell] core_rematch$added]
    [$inst findITerm A] connect $root_net
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend clock_changed $net
  }
  lappend clock_changed $root_net
  set name [[$root getInst] getName]
  regexp {g_region\\?\[([0-9]+)\\?\]} $name -> name
  puts [format "  %-24s mean %6.1f ps, %2d match buffers, change %+d (%.1f ps each)" $name $mean \
    [llength $chain] $change $step]
}
puts "match buffers: $removed removed, $added added"

# SRAM leaf buffers more than 25 ps after the target hang on the far end of an upper tree net (r52:
# 209 to 269 ps of slew at five leaf buffers on one net of 22 loads). Those on one net get a
# repeater in their middle, on the net one level up: on the late net itself the repeater left them
# at 590 to 600 ps once routed (r54).
set late {}
foreach inst [$block getInsts] {
  if {![string match core_sram_clock* [$inst getName]]} {
    continue
  }
  set loads [input_loads [[$inst findITerm Y] getNet]]
  set arrival [pin_arrival [lindex $loads 0]]
  if {$arrival > $target + 25.0} {
    dict lappend late [[[$inst findITerm A] getNet] getName] $inst
    puts [format "  %s: SRAM clock at %.1f ps" [$inst getName] $arrival]
  }
}
set repeaters 0
dict for {name buffers} $late {
  set late_net [$block findNet $name]
  set net $late_net
  foreach iterm [$late_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach buffer $buffers {
    lassign [pin_point [$buffer findITerm A]] x y
    incr sum_x $x
    incr sum_y $y
  }
  incr repeaters
  set output [odb::dbNet_create $block core_sram_repeater${repeaters}_net]
  $output setSigType CLOCK
  foreach buffer $buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $output
  }
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] \
    core_sram_repeater$repeaters]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $output
  $repeater setLocation [expr {$sum_x / [llength $buffers]}] [expr {$sum_y / [llength $buffers]}]
  $repeater setPlacementStatus PLACED
  lappend clock_changed $late_net $net $output
}
puts "SRAM clock repeaters: $repeaters"

# SRAM clocks early by more than half a match buffer get match buffers ahead of them. The clock
# stage leaves each SRAM clock buffer beside the nearest leaf buffer on its upper net, unlevelled,
# and on r80 one SRAM read 431.0 ps where the registers began at 476.7 ps, which set a core skew of
# 115.0 ps across the hierarchy.
set sram_step [expr {[tcl::mathop::+ {*}[lmap item [dict values $plan] {lindex $item 1}]] / [dict size $plan]}]
set sram_lifts 0
foreach inst [$block getInsts] {
  if {![string match core_sram_clock* [$inst getName]]} {
    continue
  }
  set arrivals [lmap load [input_loads [[$inst findITerm Y] getNet]] {pin_arrival $load}]
  set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set count [expr {int(round(($target - $arrival) / $sram_step))}]
  if {$count < 1} {
    continue
  }
  lassign [pin_point [$inst findITerm A]] x y
  for {set i 0} {$i < $count} {incr i} {
    incr sram_lifts
    set upper [[$inst findITerm A] getNet]
    set net [odb::dbNet_create $block core_sram_lift${sram_lifts}_net]
    $net setSigType CLOCK
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
    set lift [odb::dbInst_create $block [[ord::get_db] findMaster $match_cell] core_sram_lift$sram_lifts]
    [$lift findITerm A] connect $upper
    [$lift findITerm Y] connect $net
    $lift setLocation $x $y
    $lift setPlacementStatus PLACED
    lappend clock_changed $upper $net
  }
  puts [format "  %s: SRAM clock at %.1f ps, %d match buffers ahead" [$inst getName] $arrival $count]
}
puts "SRAM clock match buffers: $sram_lifts"

# leaf buffers with a register apart from the others. The clock stage sets each leaf buffer at the
# mean of its registers, so a register placed away from the rest of its cluster stays far from it:
# on r55's routed top partial_s0[1] of the check region stood 29 um from its leaf buffer, whose other
# eleven registers lay within 9 um, and read 61.9 ps of slew at TT against 60 (r60: 61.1 ps with the
# buffer at SLVT). A leaf buffer whose farthest register is over 20 um away moves to the middle of
# its registers' bounding box where that brings the farthest one at least 5 um nearer (18 of 476
# leaf buffers on r60's final database).
set leaf_moves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set loads [input_loads $net]
  if {[llength $loads] == 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_point $load] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [pin_point [$inst findITerm Y]] center_x center_y
  set far 0
  foreach x $xs y $ys {
    set far [expr {max($far, abs($x - $center_x) + abs($y - $center_y))}]
  }
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  set far_middle [expr {($high_x - $low_x) / 2 + ($high_y - $low_y) / 2}]
  if {$far <= 20000 || $far_middle > $far - 5000} {
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr {($low_x + $high_x) / 2 - [$master getWidth] / 2}] \
    [expr {($low_y + $high_y) / 2 - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend clock_changed $net [[$inst findITerm A] getNet]
  incr leaf_moves
  puts [format "  %s: farthest register %.1f um away, %.1f um from the middle" [$inst getName] \
    [expr {$far / 1000.0}] [expr {$far_middle / 1000.0}]]
}
puts "leaf buffers moved to their registers' middle: $leaf_moves"
