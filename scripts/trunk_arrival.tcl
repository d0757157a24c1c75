# DATABASE=build/isonoe_pcs/final.odb SPEF=build/isonoe_pcs/final_%s.spef \
#   openroad -exit -no_splash -no_init scripts/trunk_arrival.tcl
# SDC defaults to the functional constraints, SPEF (%s: ss, ff) to extraction from the routed database;
# ESTIMATE=1 takes placement estimates instead, for a database that is not routed yet.
# Each corner is read in a session of its own; the first session starts the others and judges.
set limit_arrival 250.0
set limit_spread 20.0
set corners {SS FF}

if {![info exists ::env(TRUNK_CORNER)]} {
  set results {}
  set failed 0
  foreach corner $corners {
    set ::env(TRUNK_CORNER) $corner
    if {[catch {exec openroad -exit -no_splash -no_init [info script] 2>@1} output]} {
      set failed 1
    }
    puts $output
    foreach line [split $output \n] {
      if {[regexp {^ARRIVAL (\S+) (\S+) (\S+)$} $line -> name arrival slew]} {
        dict set results $name $corner $arrival
      }
    }
  }
  unset ::env(TRUNK_CORNER)

  puts [format "\n%-56s %10s %10s" "regional gate clock pin" "SS (ps)" "FF (ps)"]
  foreach name [dict keys $results] {
    set row [format "%-56s" $name]
    foreach corner $corners {
      if {[dict exists $results $name $corner]} {
        append row [format " %10.1f" [dict get $results $name $corner]]
      } else {
        append row [format " %10s" -]
      }
    }
    puts $row
  }
  set faults {}
  foreach corner $corners {
    set arrivals {}
    dict for {name by_corner} $results {
      if {[dict exists $by_corner $corner]} {
        lappend arrivals [dict get $by_corner $corner]
      }
    }
    if {[llength $arrivals] != 11} {
      lappend faults "$corner: [llength $arrivals] of 11 gate arrivals read"
      continue
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set spread [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "max arrival at %s: %.1f ps" [string tolower $corner] $latest]
    puts [format "spread at %s: %.1f ps" [string tolower $corner] $spread]
    if {$latest > $limit_arrival} {
      lappend faults [format "%s: latest gate reached at %.1f ps, over %.0f ps" $corner $latest $limit_arrival]
    }
    if {$spread > $limit_spread} {
      lappend faults [format "%s: gates reached %.1f ps apart, over %.0f ps" $corner $spread $limit_spread]
    }
  }
  if {$failed && [llength $faults] == 0} {
    lappend faults "a corner's session failed"
  }
  if {[llength $faults] > 0} {
    puts "FAIL trunk arrival\n  [join $faults "\n  "]"
    exit 1
  }
  puts "PASS trunk arrival"
  exit 0
}

# one corner
proc fail {message} {
  puts "FAIL trunk arrival at $::env(TRUNK_CORNER): $message"
  exit 1
}
set corner $::env(TRUNK_CORNER)
source flow/kit.tcl
source flow/isonoe_pcs/settings.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/isonoe_pcs/final.odb"}]
set sdc_files [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/isonoe_pcs/func.sdc"}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/pcs_lane"}]

source $::kit_dir/liberty_suppressions.tcl
set libraries {}
foreach vt $vt_list {
  lappend libraries {*}[kit_libs $vt $corner]
}
lappend libraries [macro_lib fakeregfile_128x64] $lane_views/pcs_lane_[string tolower $corner].lib
foreach file [concat $libraries [list $database] $sdc_files] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $database

utl::teeStringBegin
foreach sdc $sdc_files {
  if {[catch {read_sdc $sdc} message]} {
    utl::teeStringEnd
    fail "$sdc: $message"
  }
}
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(?:not found|no valid objects).*$} $messages miss]} {
  fail "constraints name objects that do not exist: $miss"
}
if {[llength [get_clocks -quiet core]] == 0} {
  fail "no clock core in $sdc_files"
}
set_propagated_clock [all_clocks]

# parasitics: the given SPEF, else extraction of the routed database; placement estimates are no
# measure of a trunk
source $::kit_dir/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef [format $::env(SPEF) [string tolower $corner]]
  if {![file readable $spef]} {
    fail "cannot read $spef"
  }
  read_spef $spef
  puts "parasitics: $spef"
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"} {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  puts "parasitics: placement estimate, clock wires as M6"
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    fail "$database has no detailed routes and no SPEF was given"
  }
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  puts "parasitics: extracted from $database"
}

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_core_trunk/* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] != 11} {
  fail "[llength $gates] regional gates under u_core_trunk, not 11"
}
report_worst_slack -max > /dev/null
foreach gate [lsort -dictionary $gates] {
  set pin [get_pins $gate/CLK]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  puts [format "ARRIVAL %s %.1f %.1f" [get_full_name $pin] $arrival $slew]
}
exit 0
