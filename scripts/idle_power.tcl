set ::env(MODE) func
source [file join [file dirname [info script]] flat_design.tcl]

set faults {}
set input_faults $constraint_faults
if {!$parasitics} {
  lappend input_faults "no parasitics were read"
}
set activity_dir [setting ACTIVITY_DIR build/scripts/isonoe_pcs/power]
set scope [setting ACTIVITY_SCOPE power_trace/bench/dut]
set limit 15.0

# watched nets: the clock pin, the trunk's first gate and a lane's rx root gate, for the record
set watched [list [get_ports core_clk]]
foreach pattern {{u_core_trunk/g_region[0].u_regional_gate/u_gate/u_icg/GCLK} u_lane0/u_clocking/u_rx_gate/u_icg/GCLK} {
  lappend watched {*}[get_pins -quiet $pattern]
}

# standard-cell power is every group but the SRAMs (Macro) and pads
proc cell_power {} {
  set values [sta::design_power [sta::cmd_scene]]
  if {[llength $values] != 24} {
    error "design_power gave [llength $values] values, expected 24"
  }
  lassign [lrange $values 0 3] internal switching leakage total
  set groups 0.0
  foreach index {7 11 15 19 23} {
    set groups [expr {$groups + [lindex $values $index]}]
  }
  if {abs($groups - $total) > 1e-3 * abs($total) + 1e-15} {
    error "design_power groups add to $groups W, total $total W"
  }
  return [dict create total $total sequential [lindex $values 7] combinational [lindex $values 11] \
    clock [lindex $values 15] macro [lindex $values 19] \
    leakage [expr {$leakage - [lindex $values 18] - [lindex $values 22]}] \
    cells [expr {$total - [lindex $values 19] - [lindex $values 23]}]]
}

# Activity from the RTL trace, applied to the routed netlists by name. The trace counts time from
# zero with every net low before the window, so the window's start comes off the duration and off
# each low time. Register and named nets keep their RTL names in the netlists, a generate block's
# name joined to the next level by a dot; every other net gets its activity by propagation.
proc annotate {file window scope} {
  lassign $window from to
  set start [expr {round($from * 1000)}]
  set channel [open $file]
  set stack {}
  set depth [llength [split $scope /]]
  set entries 0
  set matched 0
  set duration 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\(DURATION (\d+)\)} $line -> total]} {
      set duration [expr {$total - $start}]
    } elseif {[regexp {^\s*\(TIMESCALE 1ps\)} $line]} {
      set picoseconds 1
    } elseif {[regexp {^\s*\(INSTANCE (.+?)\s*$} $line -> name]} {
      lappend stack [string map {\\ {}} $name]
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
      lappend stack NET
    } elseif {[regexp {^\s*\)\s*$} $line]} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$} $line -> net low high toggles]} {
      if {[join [lrange $stack 0 [expr {$depth - 1}]] /] ne $scope || [lindex $stack end] ne "NET"} {
        continue
      }
      incr entries
      set name ""
      foreach level [lrange $stack $depth end-1] {
        append name $level [expr {[string match g_* $level] ? "." : "/"}]
      }
      append name [string map {\\ {}} $net]
      set top_level [expr {[llength $stack] == $depth + 1}]
      set density [expr {double($toggles) / $duration}]
      set duty [expr {double($high) / $duration}]
      if {[flat_net_activity $name $top_level $density $duty]} {
        incr matched
      }
    }
  }
  close $channel
  if {![info exists picoseconds] || $duration <= 0} {
    error "$file: no time scale of 1 ps or no duration after the window's start"
  }
  return [list $entries $matched [expr {$duration / 1000.0}]]
}

# density in transitions a picosecond, the library's time unit. Clock ports keep the activity of
# their clock's definition.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc flat_net_activity {name top_level density duty} {
  if {$top_level} {
    if {$name in $::clock_ports} {
      return 1
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
      set_power_activity -input_ports $port -density $density -duty $duty
      return 1
    }
  }
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    return 0
  }
  set_power_activity -pins $drivers -density $density -duty $duty
  return 1
}

set power {}
foreach test {quiet workload} {
  set file $activity_dir/$test.saif
  set window_file $activity_dir/$test.window
  require_file $file
  require_file $window_file
  set channel [open $window_file]
  set window [string trim [read $channel]]
  close $channel
  if {[catch {annotate $file $window $scope} result]} {
    puts "FAIL idle power: $result\n$::errorInfo"
    exit 1
  }
  lassign $result entries matched duration
  if {$matched == 0} {
    lappend faults "$test: no net of $file under $scope found in the netlists"
  }
  set figures [cell_power]
  dict set power $test $figures
  puts [format "  %-8s window %s ns (%.1f ns), %d of %d traced nets found in the netlists" \
    $test [join $window " to "] $duration $matched $entries]
  puts [format "  %-8s cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f, leakage %.3f); SRAMs %.3f mW" \
    $test [expr {1e3 * [dict get $figures cells]}] [expr {1e3 * [dict get $figures sequential]}] \
    [expr {1e3 * [dict get $figures combinational]}] [expr {1e3 * [dict get $figures clock]}] \
    [expr {1e3 * [dict get $figures leakage]}] [expr {1e3 * [dict get $figures macro]}]]
  foreach object $watched {
    puts [format "  %-8s   %s: %s" $test [get_full_name $object] [get_property $object activity]]
  }
  elapsed "power $test"
}

set quiet [dict get $power quiet cells]
set workload [dict get $power workload cells]
if {$workload <= 0} {
  puts "FAIL idle power: no standard-cell power under the workload"
  exit 1
}
set ratio [expr {100.0 * $quiet / $workload}]
set summary [format "quiet %.3f mW against workload %.3f mW, %.1f%% (limit %.0f%%), %s" \
  [expr {1e3 * $quiet}] [expr {1e3 * $workload}] $ratio $limit $corner]
if {$ratio > $limit} {
  lappend faults "idle standard-cell power is [format %.1f $ratio]% of full load"
}
set faults [concat $faults $input_faults]
if {[llength $faults] > 0} {
  puts "FAIL idle power, $summary: [lindex $faults 0]"
  foreach fault [lrange $faults 1 end] {
    puts "  $fault"
  }
  exit 1
}
puts "PASS idle power, $summary"
