source [file join [file dirname [info script]] flat_design.tcl]

set faults {}
set input_faults [concat $constraint_faults $annotation_faults]
if {!$parasitics} {
  lappend input_faults "no parasitics were read"
}

# end-point reports by path group: the worst of each group, then every failing end point. A path
# group that has no paths of one kind is not reported at all, which a search by group would not
# show (it returns every group instead).
proc end_points {args} {
  sta::redirect_string_begin
  report_checks -path_delay min_max -endpoint_path_count 1 -format end {*}$args
  set text [sta::redirect_string_end]
  set found {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^(max|min)_delay/\S+ group (.+?)\s*$} $line -> side group]} {
      set section [list $group [expr {$side eq "max" ? "setup" : "hold"}]]
      dict set found $section {}
    } elseif {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$section eq ""} {
        error "end point outside a group: $line"
      }
      dict lappend found $section $slack
    } elseif {![regexp {^\s*$|^-+$|Required\s+Actual|^Endpoint\s|^No paths found} $line]} {
      error "unparsed report line: $line"
    }
  }
  return $found
}

set worst [end_points -group_path_count 1]
set failing [end_points -group_path_count 1000000 -slack_max 0.0]
elapsed "paths"

set clock_groups {}
foreach clock [all_clocks] {
  lappend clock_groups [get_name $clock]
}
set groups $clock_groups
dict for {key slacks} $worst {
  if {[lindex $key 0] ni $groups} {
    lappend groups [lindex $key 0]
  }
}
puts [format "  %-12s %10s %10s %8s %10s %10s %8s" group "setup WNS" "TNS" failing "hold WNS" "TNS" failing]
foreach group $groups {
  set line [format "  %-12s" $group]
  foreach kind {setup hold} {
    set key [list $group $kind]
    if {![dict exists $worst $key] || [llength [dict get $worst $key]] == 0} {
      append line [format " %10s %10s %8s" - - 0]
      # a clock always has setup paths; hold paths may all be cut
      if {$kind eq "setup" && $group in $clock_groups} {
        lappend faults "$group has no setup path"
      }
      continue
    }
    set slack [lindex [dict get $worst $key] 0]
    set slacks [expr {[dict exists $failing $key] ? [dict get $failing $key] : {}}]
    set total 0.0
    foreach value $slacks {
      set total [expr {$total + $value}]
    }
    append line [format " %10.1f %10.1f %8d" $slack $total [llength $slacks]]
    if {$slack < 0} {
      lappend faults [format "%s %s WNS %.1f ps, TNS %.1f ps over %d endpoints" $group $kind $slack $total [llength $slacks]]
    }
  }
  puts $line
}

set summary "$mode at $corner, flat over the top and eight lanes"
set faults [concat $input_faults $faults]
if {[llength $faults] > 0} {
  puts "FAIL flat timing, $summary: [lindex $faults 0]"
  foreach fault [lrange $faults 1 end] {
    puts "  $fault"
  }
  exit 1
}
puts "PASS flat timing, $summary: no negative slack in [llength $groups] path groups"
