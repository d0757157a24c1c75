source [file join [file dirname [info script]] flat_design.tcl]

set faults $constraint_faults
if {!$parasitics} {
  lappend faults "no parasitics were read"
}

# setup and hold by path group: every clock, then the bounded crossings and the gating checks
set clock_groups {}
foreach clock [all_clocks] {
  lappend clock_groups [get_name $clock]
}
set groups [concat $clock_groups [list {path delay} {gated clock} asynchronous]]
puts [format "  %-12s %10s %10s %8s %10s %10s %8s" group "setup WNS" "TNS" paths "hold WNS" "TNS" paths]
foreach group $groups {
  set line [format "  %-12s" $group]
  foreach check {max min} {
    set worst [find_timing_paths -path_group $group -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    set failing [find_timing_paths -path_group $group -path_delay $check -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    if {[llength $worst] == 0} {
      append line [format " %10s %10s %8s" - - 0]
      # a clock always has setup paths; hold paths may be cut for a slow clock in a mode
      if {$check eq "max" && $group in $clock_groups} {
        lappend faults "$group has no setup path"
      }
      continue
    }
    set slack [get_property [lindex $worst 0] slack]
    append line [format " %10.1f %10.1f %8d" $slack $total [llength $failing]]
    if {$slack < 0} {
      set kind [expr {$check eq "max" ? "setup" : "hold"}]
      lappend faults [format "%s %s WNS %.1f ps, TNS %.1f ps over %d endpoints" $group $kind $slack $total [llength $failing]]
    }
  }
  puts $line
}
elapsed "paths"

# worst path of each check, for the record
foreach check {max min} {
  report_checks -path_delay $check -group_path_count 1 -format end
}

set summary "$mode at $corner, flat over the top and eight lanes"
if {[llength $faults] > 0} {
  puts "FAIL flat timing, $summary: [lindex $faults 0]"
  foreach fault [lrange $faults 1 end] {
    puts "  $fault"
  }
  exit 1
}
puts "PASS flat timing, $summary: no negative slack in [llength $groups] path groups"
