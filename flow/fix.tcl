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

# drivers of slew misses, twice as strong at most
set resized 0
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set slew_pins {}
foreach line [split $slew_report \n] {
  if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    lappend slew_pins [get_pins [string map {[ \\[ ] \\]} $name]]
  }
}
foreach pin [lsort -unique $slew_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    set next [stronger $master]
    if {$next ne ""} {
      set next [stronger $next]
    }
    if {$next ne "" && [dict get $before [$inst getName]] eq [list $master {*}[$inst getLocation]]} {
      $inst swapMaster [[ord::get_db] findMaster $next]
      incr resized
      puts "  [$inst getName]: $master to $next for the slew at [get_full_name $pin]"
    }
  }
}
puts "$resized drivers of slew misses resized"

# sizing only, as in the ECO. The resized nets are timed on placement estimates, which came out
# 5.8 ps short of the routed result in r77 (5 ps to spare left -0.75 ps), so 10 ps are kept.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal

# only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] &&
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
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
