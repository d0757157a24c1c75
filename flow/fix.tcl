source flow/open.tcl
set ::clock_tree_built 1
load_stage trim {SS FF}

# last misses on the trimmed database, mended by resizing alone: a driver whose load sees more than
# the slew limit, and the cells of a path that misses setup (r77: a repair buffer of a configuration
# bit at 0.383 ns of input slew, and lane 7's scan outputs 16.9 ps late at the die's west edge). Only
# the nets on resized cells are routed again, in a session of their own (flow/detail_route.tcl).
file delete $build/fix_global.odb
file copy -force $build/trim.odb $build/fix.odb
file mtime $build/fix.odb [clock seconds]

set spef $build/route.spef
if {[file exists $build/eco_global.odb]} {
  set spef $build/eco_extracted.spef
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_stage fix_before
set setup_worst [sta::worst_slack_cmd max]
set slew_misses [sta::max_slew_violation_count]
puts [format "trimmed: setup %.1f ps, %d slew misses" [sta::time_sta_ui $setup_worst] $slew_misses]
if {$setup_worst >= 0 && $slew_misses == 0} {
  puts "no miss after the trim, no change"
  exit
}
est::set_parasitics_src placement

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# the next stronger buffer of the same flavor, or "" if none
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc stronger {master} {
  global buffer_sizes
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size flavor]} {
    return ""
  }
  set index [lsearch -exact $buffer_sizes $size]
  foreach next [lrange $buffer_sizes [expr {$index + 1}] end] {
    if {[[ord::get_db] findMaster ${next}_ASAP7_75t_$flavor] ne "NULL"} {
      return ${next}_ASAP7_75t_$flavor
    }
  }
  return ""
}

# slew misses, on each net's extracted wire: the driver becomes the weakest buffer of its flavor that
# brings every load under the limit with 10% to spare. Where no buffer does, the wire itself is too
# long (r80: 416 ps at the far loads of a net across four deskew lanes, still 347 ps behind
# BUFx24), and a buffer halfway along it drives the loads instead.
proc worst_load_slew {net} {
  set worst 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set slew_nets {}
foreach line [split $slew_report \n] {
  if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit]} {
    set net [get_nets -quiet -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
    if {$net ne ""} {
      dict set slew_nets [get_full_name $net] [list $net $limit]
    }
  }
}
set resized 0
set inserted 0
dict for {name entry} $slew_nets {
  lassign $entry net limit
  set target [expr {0.9 * $limit}]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {$inst eq "NULL"} {
    continue
  }

  # a gate at its fastest flavor on a long wire: its loads over 30 um away get a buffer halfway to
  # them (r82: an SLVT inverter of the register bus drove cfg_wdata[12] 115 um east to a repair
  # buffer at 340.5 ps, which neither the trim nor a buffer swap could mend)
  set original [[$inst getMaster] getName]
  if {![string match BUFx* $original] && [regexp {_75t_(R|L|SL)$} $original -> flavor]} {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set far_pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 30000} {
        lappend far_pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $far_pins] == 0} {
      continue
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {($driver_x + $sum_x / [llength $far_pins]) / 2.0 / $units}]
    set y [expr {($driver_y + $sum_y / [llength $far_pins]) / 2.0 / $units}]
    set slew_before [worst_load_slew $net]
    incr inserted
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$flavor -net $net -load_pins $far_pins -location [list $x $y] \
      -buffer_name fix_slew$inserted -net_name fix_slew_net$inserted
    puts [format "  %s: %.1f ps, %d of its loads over 30 um away, BUFx6f_ASAP7_75t_%s halfway at %.1f %.1f um" \
      $name $slew_before [llength $far_pins] $flavor $x $y]
    continue
  }
  if {[stronger $original] eq ""} {
    continue
  }
  set master $original
  set slew_before [worst_load_slew $net]
  while {[worst_load_slew $net] > $target && [set next [stronger $master]] ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $next]
    set master $next
  }
  if {[worst_load_slew $net] <= $target} {
    incr resized
    puts [format "  %s: %s to %s, %s from %.1f to %.1f ps" [$inst getName] $original $master $name \
      $slew_before [worst_load_slew $net]]
    continue
  }

  $inst swapMaster [[ord::get_db] findMaster $original]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $units}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $units}]
  incr inserted
  regsub {BUFx[0-9]+f?} $original BUFx6f cell
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name fix_slew$inserted -net_name fix_slew_net$inserted
  puts [format "  %s: %.1f ps at %d loads, %s halfway at %.1f %.1f um" $name $slew_before [llength $loads] \
    $cell $x $y]
}
puts "$resized drivers of slew misses resized, $inserted buffers halfway along long wires"

# sizing only, as in the ECO. The resized nets are timed on placement estimates, which came out
# 5.8 ps short of the routed result in r77 (5 ps to spare left -0.75 ps), so 10 ps are kept.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal

# only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    puts "  changed [$inst getName] [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "[dict size $touched] nets on changed cells"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/fix_congestion.rpt
report_stage fix
write_db $build/fix_global.odb
