source flow/kit.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path} {
  if {![file readable $path]} {
    puts "FAIL: cannot read $path"
    exit 1
  }
  puts "  read $path ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
}

proc elapsed {step} {
  puts [format "  %-32s %5d s" $step [expr {[clock seconds] - $::start_time}]]
}

# messages that a step printed, kept for a count of constraint misses
proc run_logged {script} {
  set log [file join [setting WORK_DIR /tmp] sta_[pid].log]
  log_begin $log
  set code [catch {uplevel 1 $script} result]
  log_end
  set channel [open $log]
  set text [read $channel]
  close $channel
  file delete $log
  if {$code} {
    puts "FAIL: $result"
    exit 1
  }
  return $text
}

set start_time [clock seconds]
set corner [setting CORNER SS]
if {$corner ni {SS FF}} {
  puts "FAIL: corner $corner, expected SS or FF"
  exit 1
}
sta::set_thread_count [setting THREADS 2]
sta::suppress_msg 1212

# libraries of the corner; the SRAM has a typical view only, derated in the SDC
foreach vt {LVT RVT SLVT} {
  foreach lib [kit_libs $vt $corner] {
    read_liberty $lib
  }
}
read_liberty [macro_lib fakeregfile_128x64]
elapsed "liberty $corner"

# both levels' netlists, linked flat under the top
set top_netlist [setting TOP_NETLIST build/isonoe_pcs/final.v]
set lane_netlist [setting LANE_NETLIST build/pcs_lane/final.v]
require_file $lane_netlist
require_file $top_netlist
read_verilog $lane_netlist
read_verilog $top_netlist
link_design isonoe_pcs
set lanes [get_cells -regexp {u_lane[0-7]}]
if {[llength $lanes] != 8} {
  puts "FAIL: [llength $lanes] lane instances in the top, expected 8"
  exit 1
}
foreach lane $lanes {
  if {[get_property $lane ref_name] ne "pcs_lane" || ![get_property $lane is_hierarchical]} {
    puts "FAIL: [get_full_name $lane] is not linked to the lane's netlist"
    exit 1
  }
}

elapsed "link"

# parasitics: the lane's own extraction under each instance, then the top's
set parasitics 1
set annotation_faults {}
set top_spef [setting TOP_SPEF build/isonoe_pcs/final_[string tolower $corner].spef]
set lane_spef [setting LANE_SPEF build/pcs_lane/final_[string tolower $corner].spef]
if {$top_spef eq "none" || $lane_spef eq "none"} {
  puts "  no parasitics read: wires are ideal, so no figure of this run can pass"
  set parasitics 0
} else {
  require_file $lane_spef
  require_file $top_spef
  for {set lane 0} {$lane < 8} {incr lane} {
    read_spef -path u_lane$lane $lane_spef
  }
  read_spef $top_spef

  # Each file holds only its own side of a net that crosses a lane pin, and the later file
  # replaces the earlier one, so the wire beyond the pin would count as nothing. These nets are
  # read once more, each joined with the lane's port net at the pin.
  set boundary_spef [setting BOUNDARY_SPEF join]
  if {$boundary_spef eq "join"} {
    set boundary_spef [file join [setting WORK_DIR /tmp] boundary_[pid].spef]
    set joiner [file join [file dirname [info script]] join_boundary_spef.py]
    if {[catch {exec python3 $joiner $top_spef $lane_spef $boundary_spef} result]} {
      puts "FAIL: $result"
      exit 1
    }
    puts "  $result"
    read_spef $boundary_spef
    file delete $boundary_spef
  } elseif {$boundary_spef ne "none"} {
    require_file $boundary_spef
    read_spef $boundary_spef
  } else {
    puts "  boundary nets not joined: each keeps one level's side of the lane pin"
  }

  # a file read under the wrong instance or for another netlist annotates nothing
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  set partial {}
  set section ""
  set found {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set found $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set found $section $count
    } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> driver]} {
      lappend $section [list $driver]
    } elseif {$section eq "partial" && [llength $partial] > 0 && [regexp {^  (\S.*)$} $line -> load]} {
      lset partial end [concat [lindex $partial end] [list $load]]
    } elseif {[string trim $line] ne ""} {
      puts "FAIL: unparsed annotation report line: $line"
      exit 1
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $found $section] || [dict get $found $section] != [llength [set $section]]} {
      puts "FAIL: annotation report lists [llength [set $section]] $section drivers against a count of\
        [expr {[dict exists $found $section] ? [dict get $found $section] : "none"}]"
      exit 1
    }
  }

  # an output left open in the layout has no wire and nothing to annotate
  set open_drivers {}
  set missing {}
  foreach entry $unannotated {
    set driver [lindex $entry 0]
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $driver]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] <= ($pin ne "")} {
      lappend open_drivers $driver
    } else {
      lappend missing $driver
    }
  }
  set cells [llength [get_cells -hierarchical *]]
  puts "  parasitics: [llength $unannotated] drivers unannotated, [llength $open_drivers] of them\
    without a load, and [llength $partial] partly, of about $cells cells"
  if {[llength $unannotated] > 0.01 * $cells} {
    puts "FAIL: [llength $unannotated] drivers have no parasitics"
    exit 1
  }
  if {[llength $open_drivers] > 0} {
    puts "  drivers without a load: [join [lrange $open_drivers 0 9] {, }]\
      [expr {[llength $open_drivers] > 10 ? "and [expr {[llength $open_drivers] - 10}] more" : ""}]"
  }
  if {[llength $missing] > 0} {
    lappend annotation_faults "[llength $missing] drivers with loads have no parasitics, such as [lindex $missing 0]"
  }
  if {[llength $partial] > 0} {
    set example [lindex $partial 0]
    lappend annotation_faults "[llength $partial] drivers are partly annotated, such as [lindex $example 0]\
      ([expr {[llength $example] - 1}] of its loads without parasitics, such as [lindex $example 1])"
  }
  elapsed "parasitics"
}

# lane crossings in the flat view. The lane's own crossing constraints are read under each
# instance, with the lane's clocks renamed to that lane's and its ports taken as the instance's
# pins. A module pin is no start point, so a -from on such pins is applied as -through. The file
# is read at global level, as read_sdc would, so that it sees the mode's variables.
proc lane_constraints {lane file} {
  current_instance u_lane$lane
  rename ::get_clocks ::flat_get_clocks
  rename ::get_ports ::flat_get_ports
  rename ::set_max_delay ::flat_set_max_delay
  rename ::set_false_path ::flat_set_false_path
  proc ::get_clocks {args} [string map [list LANE $lane] {
    set names {}
    foreach name [lindex $args end] {
      lappend names [string map {rx rxLANE tx txLANE} $name]
    }
    return [uplevel 1 [concat flat_get_clocks [lrange $args 0 end-1] [list $names]]]
  }]
  proc ::get_ports {args} {
    return [uplevel 1 [concat get_pins $args]]
  }
  foreach command {set_max_delay set_false_path} {
    proc ::$command {args} [string map [list COMMAND $command] {
      set from [lsearch -exact $args -from]
      if {$from >= 0} {
        set objects [lindex $args [expr {$from + 1}]]
        if {[llength $objects] > 0 && [sta::object_type [lindex $objects 0]] eq "Pin"
            && [get_property [lindex $objects 0] is_hierarchical]} {
          lset args $from -through
        }
      }
      return [uplevel 1 [concat flat_COMMAND $args]]
    }]
  }
  set code [catch {uplevel #0 [list source $file]} result]
  foreach command {get_clocks get_ports set_max_delay set_false_path} {
    rename ::$command {}
    rename ::flat_$command ::$command
  }
  current_instance
  if {$code} {
    error "lane $lane constraints: $result\n$::errorInfo"
  }
}

# constraints of the mode, clocks propagated through the built trees
set mode [setting MODE func]
set top_sdc [setting TOP_SDC constraints/isonoe_pcs/$mode.sdc]
set lane_sdc constraints/pcs_lane/crossings.sdc
foreach file [concat $top_sdc [list $lane_sdc]] {
  require_file $file
}
set ::clock_tree_built 1

# The top's port budgets count from the register nearest the mean clock arrival over the registers
# that each level sees: in the top's session the lanes and the SRAMs are blocks, so the mean of core
# and mgmt is over the top's own registers, and a lane clock, which reaches no register there, counts
# from the die pin. A lane counts its own port budgets from the mean over its registers. The flat
# session sees both levels' registers at once, so its mean and reference register differed from the
# top's (r63: hold at FF -4.4 ps on input-port paths that the top's sign-off passed). While the
# constraints are read here, a clock that reaches registers of the top's own counts from those alone,
# the lanes' registers and the SRAMs' clock pins left out, as at the top; a clock that reaches only
# one lane's registers counts from them, as in that lane.
set top_register_skips 0
proc flat_top_latencies {args} {
  set found [uplevel 1 [concat ::clock_arrival::flat_latencies $args]]
  set kept {}
  dict for {clock pins} $found {
    set own {}
    dict for {pin corners} $pins {
      if {[string match {u_lane[0-7]/*} [get_full_name $pin]] ||
          [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
        continue
      }
      dict set own $pin $corners
    }
    if {[dict size $own] > 0} {
      incr ::top_register_skips [expr {[dict size $pins] - [dict size $own]}]
      dict set kept $clock $own
    } else {
      dict set kept $clock $pins
    }
  }
  return $kept
}
# the SDC library that the constraints source defines the procedure anew each time; it is wrapped each time
proc flat_wrap_latencies {args} {
  if {[info procs ::clock_arrival::latencies] eq "" ||
      [string match *flat_top_latencies* [info body ::clock_arrival::latencies]]} {
    return
  }
  catch {rename ::clock_arrival::flat_latencies {}}
  rename ::clock_arrival::latencies ::clock_arrival::flat_latencies
  proc ::clock_arrival::latencies {args} { return [uplevel 1 [concat ::flat_top_latencies $args]] }
}
trace add execution source leave flat_wrap_latencies
set messages [run_logged {
  foreach file $top_sdc {
    read_sdc $file
  }
  trace remove execution source leave flat_wrap_latencies
  if {$::top_register_skips == 0} {
    error "the mean clock arrival left out no lane register: the top's port references could not be matched"
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    lane_constraints $lane $lane_sdc
  }
}]
set_propagated_clock [all_clocks]
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $chosen ,] 0]
  set pin $::clock_arrival::chosen($chosen)
  puts [format "  port reference of %s: %s, %.1f ps (lane and SRAM pins left out of the means: %d)" $clock \
    [get_full_name $pin] [get_property $pin arrival_max_rise] $top_register_skips]
}
set misses [regexp -all -inline -line {^Warning.*(?:not found|no valid objects|not a valid).*$} $messages]
set expected [regexp -all -inline -line {^Warning.*'u_lane[0-7]/gate_[rt]x_enable' is not a valid endpoint.*$} $messages]
puts "  constraints: $mode, [llength $misses] objects not found or not valid, of which [llength $expected] are the top's own -to on the lanes' gate_*_enable pins (replaced by the lanes' bounds)"
set unexpected [lsearch -all -inline -not -regexp $misses {'u_lane[0-7]/gate_[rt]x_enable' is not a valid endpoint}]
set constraint_faults {}
if {[llength $unexpected] > 0} {
  lappend constraint_faults "[llength $unexpected] constraint objects not found or not valid, such as: [lindex $unexpected 0]"
}
elapsed "constraints"
