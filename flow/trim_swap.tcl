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
# pin, nearest first, take the next faster flavor, and then those that clock its launch pin the next
# slower one (see below). Other clock-network cells are never on a data path's points, and hardened
# blocks and SRAMs have no flavors, so neither is touched.
#
# A clock buffer's swap moves every register under it, and so the mean core arrival that the port
# budgets count from: on r55's ECO database, swaps six levels up the spine8 tap1 tree repaired the
# hold misses but set four north port registers 47.5 ps after the mean at FF, against 5% of the
# period (47.1 ps). Each clock swap is therefore kept only while the port registers stay within the
# skew guard below of the mean at both corners, or no farther than before. The mean is the one that
# the constraints' budgets use (the sign-off's SDC library), and the port registers are the registers
# that start or end a path at a port. Before the passes, where the port registers stand beyond the
# guard, the leaf buffer of the farthest one takes a faster or slower flavor toward the mean.
#
# Clock-pin slew: a register clock pin over the slew target at SS (a pin's slew at SS is above its
# slew at TT, where the specification sets 60 ps) has its leaf buffer take the next faster flavor,
# under the same timing and port-skew guards (r55: 61.9 ps at TT on partial_s0[1], 65.8 ps at SS on
# r58, behind a leaf buffer 29 um away).

set swap_hold_target 2.0
set swap_setup_target 2.0
set swap_guard 5.0
set swap_tries 12

set swap_flavors {R L SL}
set swap_slew_target 60.0
set swap_skew_margin 1.0
set swap_clock core
# inputs that the flow's constraints leave free while every sign-off mode holds them constant or
# bounds them apart (scan_en reaches every scan flop's data pin through its multiplexer)
set swap_held_ports {scan_en test_mode}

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

# The north ports' delays count from a register that the constraints chose at the mean core arrival
# when they were read. A clock swap that moves the mean leaves that register where it was, so this
# session times those ports against the old mean, and the sign-off against the new one: on r62 the
# flow read +2.1 ps of hold on fec_tx_data[190] and the sign-off -1.75 ps. Where the swaps have made
# the mean earlier, a path from an input port is held to its hold slack less that shift (at FF), and
# a path to an output port to its setup slack less it (at SS). The sign-off also chooses its own
# register near the mean, weighing TT, which this session has not loaded: on r62's database this
# session counts the north inputs at FF from u_tx_distribution/lane_tx_data[100] at 325.4 ps and the
# sign-off from g_deskew[2].u_deskew_lane/age_previous[2] at 311.2 ps, so fec_tx_data[190] read
# -1.75 ps of hold there. A path from an input port is held to a further 16 ps of hold.
set swap_port_hold_extra 16.0
proc swap_mean_shift {corner} {
  global swap_means swap_means0
  if {![dict exists $swap_means0 $corner] || ![dict exists $swap_means $corner]} {
    return 0.0
  }
  return [expr {max(0.0, [dict get $swap_means0 $corner] - [dict get $swap_means $corner])}]
}

proc swap_is_port {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return [expr {$iterm eq "NULL" || $iterm eq ""}]
}

# slack of a path, less the shift of the mean for a path from an input port (min) or to an output
# port (max), in ps
proc swap_path_slack {path delay} {
  global swap_port_hold_extra
  set slack [swap_time [get_property $path slack]]
  if {$delay eq "min" && [swap_is_port [get_property $path startpoint]]} {
    set slack [expr {$slack - [swap_mean_shift ff] - $swap_port_hold_extra}]
  } elseif {$delay eq "max" && [swap_is_port [get_property $path endpoint]]} {
    set slack [expr {$slack - [swap_mean_shift ss]}]
  }
  return $slack
}

# worst slack of one endpoint for the given delay (min or max), in ps, as swap_path_slack reads it
proc swap_endpoint_slack {endpoint delay} {
  set paths [find_timing_paths -path_delay $delay -to $endpoint -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [swap_path_slack [lindex $paths 0] $delay]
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

# the pins over their slew limit, read from the slew check's report (every loaded corner)
proc swap_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        utl::error FLW 61 "trim: slew report names $name, which is not one pin"
      }
      lappend pins $pin
    }
  }
  return $pins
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

# register instances that start or end a path at a port
proc swap_port_registers {} {
  global swap_held_ports
  set names {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni $swap_held_ports} {
      lappend inputs $port
    }
  }
  set ends {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 4] {
    lappend ends [get_property $path startpoint]
  }
  foreach pin $ends {
    # a die port has no instance pin
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict set names [$inst getName] 1
  }
  return $names
}

# the port registers' largest distance from the mean arrival of the core clock, over the corners, in
# ps; the measurement is the one that the constraints' port budgets count from
proc swap_port_skew {} {
  return [lindex [swap_port_worst] 0]
}

# {distance pin signed_offset} of the port register farthest from the mean at any corner
proc swap_port_worst {} {
  global swap_clock swap_port_names swap_means
  lassign [::clock_arrival::measure $swap_clock] name pins means
  set swap_means [dict map {corner time} $means {sta::time_sta_ui $time}]
  set worst [list 0.0 "" 0.0]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $swap_port_names [$inst getName]]} {
      continue
    }
    dict for {corner time} $corners {
      set off [expr {[sta::time_sta_ui $time] - [sta::time_sta_ui [dict get $means $corner]]}]
      if {abs($off) > [lindex $worst 0]} {
        set worst [list [expr {abs($off)}] $pin $off]
      }
    }
  }
  return $worst
}

# a clock-network swap is kept only where the worst setup slack stays at least the lower of its value
# before and the setup target, neither the hold misses' total nor their count grows, the endpoint
# that the swap is for (if any) gains hold slack, and the port registers stay within the skew guard
# or no farther than before. (A guard on the worst hold slack alone let r61's swaps for one endpoint
# take another from +0.1 to -1.3 ps.)
proc swap_clock_cell {inst twin endpoint} {
  global swap_setup_target swap_skew_guard swap_skew swap_means
  set was [[$inst getMaster] getName]
  set means_before $swap_means
  set setup_before [sta::worst_slack_cmd max]
  set tns_before [sta::total_negative_slack_cmd min]
  set count_before [sta::endpoint_violation_count min]
  if {$endpoint ne ""} {
    set slack_before [swap_endpoint_slack $endpoint min]
  }
  swap_replace $inst $twin
  set floor [expr {min($setup_before, [sta::time_ui_sta $swap_setup_target])}]
  set keep [expr {[sta::worst_slack_cmd max] >= $floor
                  && [sta::total_negative_slack_cmd min] >= $tns_before
                  && [sta::endpoint_violation_count min] <= $count_before}]
  if {$keep && $endpoint ne ""} {
    set keep [expr {[swap_endpoint_slack $endpoint min] > $slack_before + 0.01}]
  }
  if {$keep} {
    set skew [swap_port_skew]
    if {$skew > max($swap_skew_guard, $swap_skew)} {
      puts [format "trim: %s to %s would set the port registers %.1f ps from the mean" \
        [$inst getName] $twin $skew]
      set keep 0
    } else {
      set swap_skew $skew
    }
  }
  if {!$keep} {
    swap_replace $inst $was
    set swap_means $means_before
  }
  return $keep
}

set swap_port_names [swap_port_registers]
set swap_skew_guard [expr {0.05 * [sta::time_sta_ui [[sta::find_clock $swap_clock] period]] - $swap_skew_margin}]
set swap_skew [swap_port_skew]
set swap_means0 $swap_means
puts [format "trim: %d port registers, %.1f ps from the mean arrival (guard %.1f ps)" \
  [dict size $swap_port_names] $swap_skew $swap_skew_guard]

# the clock pin of a path's launching instance (a register's clock pin, or a partition's clock pin
# whose clock launched the path), or "" for a path from a port
proc swap_launch_pin {path} {
  set start [get_property $path startpoint]
  set iterm [sta::sta_to_db_pin $start]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  if {[get_property $start direction] eq "input"} {
    return $start
  }
  set clock [get_name [get_property $path startpoint_clock]]
  set inst [$iterm getInst]
  foreach candidate [$inst getITerms] {
    if {[$candidate getIoType] ne "INPUT" || [$candidate getNet] eq "NULL"} {
      continue
    }
    set name [string map {[ \\[ ] \\]} [$inst getName]/[[$candidate getMTerm] getName]]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] >= 0} {
      return $pin
    }
  }
  return ""
}

set swaps_hold 0
set swaps_clock 0
set swaps_slew 0
set swaps_pin_slew 0
set swaps_port 0
set swaps_setup 0
set swaps_undone 0
set hold_left {}
set setup_left {}

# port registers over the skew guard: the leaf buffer of the farthest one takes the next faster
# flavor where it arrives after the mean, the next slower where before, kept only where the port
# registers' distance from the mean shrinks and the timing guards hold; this leaves room under the
# limit for the clock swaps below (r55's ECO database: 47.0 ps against 47.06)
set port_refused {}
for {set try 0} {$try < 8 && $swap_skew > $swap_skew_guard} {incr try} {
  lassign [swap_port_worst] distance pin offset
  if {$pin eq ""} {
    break
  }
  set leaf [lindex [swap_clock_drivers $pin] 0]
  set direction [expr {$offset > 0 ? 1 : -1}]
  if {$leaf eq "" || [dict exists $port_refused [$leaf getName]]} {
    break
  }
  set was [[$leaf getMaster] getName]
  set twin [swap_twin $was $direction]
  if {$twin eq ""} {
    puts [format "trim: port register %s %.1f ps from the mean, its leaf buffer has no other flavor" \
      [get_full_name $pin] $offset]
    break
  }
  set setup_before [sta::worst_slack_cmd max]
  set hold_before [sta::total_negative_slack_cmd min]
  swap_replace $leaf $twin
  set floor [expr {min($setup_before, [sta::time_ui_sta $swap_setup_target])}]
  set skew [swap_port_skew]
  if {[sta::worst_slack_cmd max] >= $floor && [sta::total_negative_slack_cmd min] >= $hold_before
      && $skew < $swap_skew} {
    puts [format "trim: leaf buffer %s to %s for port register %s (%.1f ps from the mean, now %.1f)" \
      [$leaf getName] $twin [get_full_name $pin] $offset $skew]
    set swap_skew $skew
    incr swaps_port
  } else {
    swap_replace $leaf $was
    dict set port_refused [$leaf getName] 1
    incr swaps_undone
  }
}

# two rounds, since a setup swap can take a little of the hold slack that the first round left
# (r55's ECO database: hold -1.3 ps at FF after one round)
for {set round 1} {$round <= 2} {incr round} {
  puts "trim: round $round"
  set hold_left {}
  set setup_left {}
  # hold first: a hold swap costs setup, which the setup pass below may still take back elsewhere
  set endpoints {}
  foreach path [find_timing_paths -path_delay min \
                  -slack_max [expr {$swap_hold_target + [swap_mean_shift ff] + $swap_port_hold_extra}] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    if {[swap_path_slack $path min] < $swap_hold_target} {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
  }
  puts "trim: [llength $endpoints] endpoints under the hold target of $swap_hold_target ps"
  foreach endpoint $endpoints {
    set tried {}
    for {set try 0} {$try < $swap_tries} {incr try} {
      set paths [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0 || [swap_path_slack [lindex $paths 0] min] >= $swap_hold_target} {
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
    if {$slack < $swap_hold_target} {
      lappend hold_left [format "%s %.1f" $endpoint $slack]
    }
  }

  # hold under the target where the data path has no slower flavor (a lane's pin straight into an
  # SRAM through an RVT hold buffer, r55; a north input whose setup leaves no room, r61): the capture
  # clock's buffers nearest the endpoint take a faster flavor, under the guards above
  set still {}
  set clock_refused {}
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
    # then the launch clock's buffers nearest the start point take a slower flavor, so that the
    # data leaves later (on r55's database the capture side alone left -5.2 ps on 14 deskew SRAM
    # write-data pins under the port-skew guard)
    set sides [list 1 [swap_clock_drivers $clock_pin]]
    set launch_pin [swap_launch_pin [lindex $paths 0]]
    if {$launch_pin ne ""} {
      lappend sides -1 [swap_clock_drivers $launch_pin]
    }
    foreach {direction buffers} $sides {
      foreach buffer $buffers {
        if {[swap_endpoint_slack $endpoint min] >= $swap_hold_target} {
          break
        }
        set key [$buffer getName]/$direction
        if {[dict exists $clock_refused $key]} {
          continue
        }
        set twin [swap_twin [[$buffer getMaster] getName] $direction]
        if {$twin eq ""} {
          continue
        }
        if {[swap_clock_cell $buffer $twin $endpoint]} {
          incr swaps_clock
          puts "trim: clock buffer [$buffer getName] to $twin for $endpoint"
        } else {
          dict set clock_refused $key 1
          incr swaps_undone
        }
      }
    }
    set slack [swap_endpoint_slack $endpoint min]
    if {$slack < 0} {
      lappend still [format "%s %.1f" $endpoint $slack]
    }
  }
  set hold_left $still

  # clock pins over the slew target at SS: their leaf buffer to a faster flavor
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $swap_slew_target} {
      continue
    }
    set leaf [lindex [swap_clock_drivers $pin] 0]
    if {$leaf eq ""} {
      continue
    }
    set twin [swap_twin [[$leaf getMaster] getName] 1]
    if {$twin eq ""} {
      puts [format "trim: clock pin %s at %.1f ps, its leaf buffer has no faster flavor" [get_full_name $pin] $slew]
    } elseif {[swap_clock_cell $leaf $twin ""]} {
      incr swaps_slew
      puts [format "trim: leaf buffer %s to %s for %s (%.1f to %.1f ps)" [$leaf getName] $twin \
        [get_full_name $pin] $slew [get_property $pin slew_max]]
    } else {
      incr swaps_undone
    }
  }

  # pins over their slew limit: the cell that drives the pin takes the next faster flavor, whose
  # stronger drive sharpens the edge, kept only where its output keeps the hold guard and the slew
  # falls (r64: one deskew pin at 0.3269 ns against 0.32 ns at SS after the route with the trunk
  # clearance)
  foreach load [swap_slew_violators] {
    set net [get_nets -quiet -of_objects $load]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      puts "trim: [get_full_name $load] is over its slew limit and has no driving cell"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set before [get_property $load slew_max]
    set was [[$inst getMaster] getName]
    set twin [swap_twin $was 1]
    if {$twin eq ""} {
      puts [format "trim: %s at %.1f ps, its driver has no faster flavor" [get_full_name $load] $before]
      continue
    }
    swap_replace $inst $twin
    if {[swap_pin_slack $driver min] < $swap_guard || [get_property $load slew_max] >= $before} {
      swap_replace $inst $was
      incr swaps_undone
    } else {
      incr swaps_pin_slew
      puts [format "trim: %s to %s for %s (%.1f to %.1f ps)" [$inst getName] $twin \
        [get_full_name $load] $before [get_property $load slew_max]]
    }
  }

  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max [expr {$swap_setup_target + [swap_mean_shift ss]}] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    if {[swap_path_slack $path max] < $swap_setup_target} {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
  }
  puts "trim: [llength $endpoints] endpoints under the setup target of $swap_setup_target ps"
  foreach endpoint $endpoints {
    set tried {}
    for {set try 0} {$try < $swap_tries} {incr try} {
      set paths [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0 || [swap_path_slack [lindex $paths 0] max] >= $swap_setup_target} {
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
  for hold, $swaps_slew leaf buffers to a faster one for slew, $swaps_pin_slew drivers to a faster one\
  for pin slew, $swaps_setup cells to a faster one for setup, $swaps_undone swaps taken back"
puts [format "trim: port registers %.1f ps from the mean arrival, mean %.1f ps earlier at SS and %.1f ps at FF" \
  [swap_port_skew] [swap_mean_shift ss] [swap_mean_shift ff]]
foreach line $hold_left {
  puts "trim: hold left at $line ps"
}
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
puts [format "trim: worst hold %.2f ps at %s" [swap_path_slack $worst min] \
  [get_full_name [get_property $worst endpoint]]]
foreach line $setup_left {
  puts "trim: setup left at $line ps"
}
set channel [open $build/trim_swap.metrics w]
puts $channel "swapped_hold $swaps_hold"
puts $channel "swapped_setup $swaps_setup"
puts $channel "swapped_clock $swaps_clock"
puts $channel "swapped_slew $swaps_slew"
puts $channel "swapped_pin_slew $swaps_pin_slew"
puts $channel "slew_misses [sta::max_slew_violation_count]"
puts $channel "swapped_port $swaps_port"
puts $channel "port_skew_ps [format %.1f [swap_port_skew]]"
puts $channel "hold_left [llength $hold_left]"
puts $channel "setup_left [llength $setup_left]"
close $channel
