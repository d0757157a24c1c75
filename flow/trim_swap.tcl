# The trim as a threshold-flavor swap (trim_mode vt_swap), sourced by flow/trim.tcl with the ECO's
# routed database and extracted parasitics loaded at SS and FF. ASAP7's flavors of a cell share one
# footprint and one pin layout, so a swap leaves every wire as routed and needs no detailed route;
# the parasitics stay valid apart from the pins' input capacitance.
#
# Hold: along each path under the hold target, cells on the data path take the next slower flavor
# (SLVT to LVT to RVT), the cell with the most setup slack at its output first; a swap that leaves
# that output under the setup guard is taken back. Setup: along each path under the setup target,
# cells take the next faster flavor (RVT to LVT to SLVT) in path order; a swap that leaves the output
# under the hold guard is taken back. Where a hold miss is left, the buffers that clock its capture
# pin, nearest first, take the next faster flavor (see below). Other clock-network cells are never
# on a data path's points, and hardened blocks and SRAMs have no flavors, so neither is touched.

set swap_hold_target 2.0
set swap_setup_target 2.0
set swap_guard 5.0
set swap_tries 12

set swap_flavors {R L SL}

# the master of the next flavor in the given direction (+1 faster, -1 slower), or "" if none
proc swap_twin {master direction} {
  global swap_flavors
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
    return ""
  }
  set index [expr {[lsearch -exact $swap_flavors $flavor] + $direction}]
  if {$index < 0 || $index >= [llength $swap_flavors]} {
    return ""
  }
  set twin $stem[lindex $swap_flavors $index]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# slacks from the path and pin properties are in the constraints' unit, ps
proc swap_time {value} {
  return $value
}

# worst slack of one endpoint for the given delay (min or max), in ps
proc swap_endpoint_slack {endpoint delay} {
  set paths [find_timing_paths -path_delay $delay -to $endpoint -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [swap_time [get_property [lindex $paths 0] slack]]
}

# leaf cells on a path with their output pins: {instance, output pin}
proc swap_path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    lappend cells [list $inst $pin]
  }
  return $cells
}

proc swap_pin_slack {pin delay} {
  set slack [get_property $pin slack_$delay]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return [swap_time $slack]
}

proc swap_replace {inst master} {
  replace_cell [$inst getName] $master
}

# the buffers that clock a pin, nearest first, up to six levels, ending at the first cell that is
# not a plain buffer
proc swap_clock_drivers {clock_pin} {
  set iterm [sta::sta_to_db_pin $clock_pin]
  if {$iterm eq ""} {
    set iterm "NULL"
  }
  set drivers {}
  for {set level 0} {$level < 6 && $iterm ne "NULL"} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    lappend drivers $buffer
    set iterm [$buffer findITerm A]
  }
  return $drivers
}

set swaps_hold 0
set swaps_clock 0
set swaps_setup 0
set swaps_undone 0
set hold_left {}
set setup_left {}

# two rounds, since a setup swap can take a little of the hold slack that the first round left
# (r55's ECO database: hold -1.3 ps at FF after one round)
for {set round 1} {$round <= 2} {incr round} {
  puts "trim: round $round"
  set hold_left {}
  set setup_left {}
  # hold first: a hold swap costs setup, which the setup pass below may still take back elsewhere
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $swap_hold_target \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  puts "trim: [llength $endpoints] endpoints under the hold target of $swap_hold_target ps"
  foreach endpoint $endpoints {
    set tried {}
    for {set try 0} {$try < $swap_tries} {incr try} {
      set paths [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0 || [swap_time [get_property [lindex $paths 0] slack]] >= $swap_hold_target} {
        break
      }
      set best {}
      foreach cell [swap_path_cells [lindex $paths 0]] {
        lassign $cell inst pin
        if {[$inst getName] in $tried || [swap_twin [[$inst getMaster] getName] -1] eq ""} {
          continue
        }
        set setup [swap_pin_slack $pin max]
        if {$setup > $swap_guard && ($best eq "" || $setup > [lindex $best 2])} {
          set best [list $inst $pin $setup]
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best inst pin
      lappend tried [$inst getName]
      set was [[$inst getMaster] getName]
      swap_replace $inst [swap_twin $was -1]
      if {[swap_pin_slack $pin max] < $swap_guard} {
        swap_replace $inst $was
        incr swaps_undone
      } else {
        incr swaps_hold
      }
    }
    set slack [swap_endpoint_slack $endpoint min]
    if {$slack < 0} {
      lappend hold_left [format "%s %.1f" $endpoint $slack]
    }
  }

  # hold left where the data path has no slower flavor (a lane's pin straight into an SRAM through
  # an RVT hold buffer, r55): the capture clock's buffers nearest the endpoint take a faster flavor,
  # taken back unless the hold misses' total improves and the worst setup slack stays at least as
  # good as the lower of its value before and the setup target
  set still {}
  foreach line $hold_left {
    set endpoint [lindex $line 0]
    set paths [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set clock_pin [get_property [lindex $paths 0] endpoint_clock_pin]
    if {$clock_pin eq ""} {
      lappend still $line
      continue
    }
    foreach buffer [swap_clock_drivers $clock_pin] {
      if {[swap_endpoint_slack $endpoint min] >= $swap_hold_target} {
        break
      }
      set was [[$buffer getMaster] getName]
      set twin [swap_twin $was 1]
      if {$twin eq ""} {
        continue
      }
      set setup_before [sta::worst_slack_cmd max]
      set hold_before [sta::total_negative_slack_cmd min]
      swap_replace $buffer $twin
      set setup_after [sta::worst_slack_cmd max]
      set floor [expr {min($setup_before, [sta::time_ui_sta $swap_setup_target])}]
      if {$setup_after < $floor || [sta::total_negative_slack_cmd min] <= $hold_before} {
        swap_replace $buffer $was
        incr swaps_undone
      } else {
        incr swaps_clock
        puts "trim: clock buffer [$buffer getName] to $twin for $endpoint"
      }
    }
    set slack [swap_endpoint_slack $endpoint min]
    if {$slack < 0} {
      lappend still [format "%s %.1f" $endpoint $slack]
    }
  }
  set hold_left $still

  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $swap_setup_target \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  puts "trim: [llength $endpoints] endpoints under the setup target of $swap_setup_target ps"
  foreach endpoint $endpoints {
    set tried {}
    for {set try 0} {$try < $swap_tries} {incr try} {
      set paths [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0 || [swap_time [get_property [lindex $paths 0] slack]] >= $swap_setup_target} {
        break
      }
      set next {}
      foreach cell [swap_path_cells [lindex $paths 0]] {
        lassign $cell inst pin
        if {[$inst getName] ni $tried && [swap_twin [[$inst getMaster] getName] 1] ne ""} {
          set next $cell
          break
        }
      }
      if {$next eq ""} {
        break
      }
      lassign $next inst pin
      lappend tried [$inst getName]
      set was [[$inst getMaster] getName]
      swap_replace $inst [swap_twin $was 1]
      if {[swap_pin_slack $pin min] < $swap_guard} {
        swap_replace $inst $was
        incr swaps_undone
      } else {
        incr swaps_setup
      }
    }
    set slack [swap_endpoint_slack $endpoint max]
    if {$slack < 0} {
      lappend setup_left [format "%s %.1f" $endpoint $slack]
    }
  }
}

puts "trim: $swaps_hold cells to a slower flavor for hold, $swaps_clock clock buffers to a faster one\
  for hold, $swaps_setup cells to a faster one for setup, $swaps_undone swaps taken back"
foreach line $hold_left {
  puts "trim: hold left at $line ps"
}
foreach line $setup_left {
  puts "trim: setup left at $line ps"
}
set channel [open $build/trim_swap.metrics w]
puts $channel "swapped_hold $swaps_hold"
puts $channel "swapped_setup $swaps_setup"
puts $channel "swapped_clock $swaps_clock"
puts $channel "hold_left [llength $hold_left]"
puts $channel "setup_left [llength $setup_left]"
close $channel
