source flow/open.tcl
set ::clock_tree_built 1
load_stage eco {SS FF}

file delete $build/trim_global.odb
file copy -force $build/eco.odb $build/trim.odb
file mtime $build/trim.odb [clock seconds]

# misses left after the ECO's detailed route, on its extracted parasitics; an ECO that changed
# nothing left the routed database and its parasitics as they were
set spef $build/route.spef
if {[file exists $build/eco_global.odb]} {
  set spef $build/eco_extracted.spef
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_stage trim_before
report_hold trim_before

# trunk branches by flavor
# The clock stage balances the trunk on global routes. Extracted, the long root net reached the east
# branch sooner than the west, and the gates of lanes 4 to 7 came 15 to 20 ps early (r75: 195.7 to
# 198.9 ps against 211.1 to 220.2 ps at SS, 24.5 ps apart). A branch short of the latest by more than
# the tolerance has its own trunk buffers, its last one first, take the slower flavor while that
# leaves it no later than the latest; footprints and wires stay. Only the top has a trunk.
if {[[ord::get_db_block] findInst core_trunk_root] ne "NULL"} {
  set trunk_tolerance 4.0
  set trunk_branches {}
  foreach name {lanes01 lanes23 lanes45 lanes67 regions} {
    set last [[ord::get_db_block] findInst core_trunk_$name]
    if {$last eq "NULL"} {
      utl::error FLW 45 "no trunk buffer core_trunk_$name"
    }
    set gates {}
    foreach iterm [[[$last findITerm Y] getNet] getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [[$iterm getInst] getName]
      }
    }
    set cells [list $last]
    set cell $last
    while 1 {
      set driver ""
      foreach iterm [[[$cell findITerm A] getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match core_trunk_delay* [$driver getName]]} {
        break
      }
      lappend cells $driver
      set cell $driver
    }
    dict set trunk_branches $name [list $gates $cells]
  }

  proc trunk_arrivals {} {
    global trunk_branches
    set arrivals {}
    dict for {name branch} $trunk_branches {
      set sum 0.0
      foreach gate [lindex $branch 0] {
        set sum [expr {$sum + [get_property [get_pins $gate/CLK] arrival_max_rise]}]
      }
      dict set arrivals $name [expr {$sum / [llength [lindex $branch 0]]}]
    }
    return $arrivals
  }

  proc trunk_summary {title} {
    set text $title
    dict for {name arrival} [trunk_arrivals] {
      append text [format " %s %.1f" $name $arrival]
    }
    puts $text
  }

  trunk_summary "trunk branches before (ps):"
  set trunk_swaps 0
  dict for {name branch} $trunk_branches {
    foreach cell [lindex $branch 1] {
      set arrivals [trunk_arrivals]
      set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
      if {$latest - [dict get $arrivals $name] <= $trunk_tolerance} {
        break
      }
      set master [[$cell getMaster] getName]
      if {![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} slower] || $slower eq $master} {
        continue
      }
      $cell swapMaster [[ord::get_db] findMaster $slower]
      set after [trunk_arrivals]
      if {[dict get $after $name] > $latest + 0.5} {
        $cell swapMaster [[ord::get_db] findMaster $master]
      } else {
        incr trunk_swaps
        puts [format "  %s: %s to %s" [$cell getName] $master $slower]
      }
    }
  }
  trunk_summary "trunk branches after $trunk_swaps flavor swaps (ps):"
  if {$trunk_swaps > 0} {
    write_db $build/trim.odb
  }
}
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "after the ECO: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  [sta::time_sta_ui $setup_worst] [sta::time_sta_ui $hold_worst] $slew_misses $cap_misses]
if {$setup_worst >= 0 && $hold_worst >= 0 && $slew_misses == 0 && $cap_misses == 0} {
  puts "no miss after the ECO, no change"
  exit
}
if {[info exists trim_repair] && !$trim_repair} {
  puts "the trim is off for this level: the ECO's database goes on with its misses"
  exit
}

# a trim by threshold flavors alone keeps every wire: no global or detailed route follows
if {[info exists trim_mode] && $trim_mode eq "vt_swap"} {
  source flow/trim_swap.tcl
  report_stage trim
  report_hold trim
  write_db $build/trim.odb
  exit
}

# nets that the repair changes get placement estimates, the others keep their extracted
# parasitics. Without this a net split by a buffer keeps its whole extracted load, which hid a
# 13.5 ps hold miss behind a slew buffer on r48.
est::set_parasitics_src placement

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

repair_design_all -slew_margin 10 -cap_margin 10
set setup_margin $timing_repair_margin
if {[info exists eco_setup_margin]} {
  set setup_margin $eco_setup_margin
}
# sizing only: a buffering or pin-swap move stopped the incremental global route on r49 (GRT-0703,
# no segment at a pin), and a routed database keeps its topology best
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal
repair_hold trim -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# only new and resized cells move in legalisation
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $now 0]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "[llength $changed] new or resized cells, [dict size $touched] nets to route again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/trim_congestion.rpt
write_db $build/trim_global.odb
set channel [open $build/trim_global.metrics w]
puts $channel "changed_cells [llength $changed]"
puts $channel "rerouted_nets [dict size $touched]"
close $channel
