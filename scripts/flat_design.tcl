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

  # a file read under the wrong instance or for another netlist annotates nothing
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  set unannotated 0
  set partial 0
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  set cells [llength [get_cells -hierarchical *]]
  puts "  parasitics: $unannotated drivers unannotated and $partial partly, of about $cells cells"
  if {$unannotated > 0.01 * $cells} {
    puts "FAIL: $unannotated drivers have no parasitics"
    exit 1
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
set messages [run_logged {
  foreach file $top_sdc {
    read_sdc $file
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    lane_constraints $lane $lane_sdc
  }
}]
set_propagated_clock [all_clocks]
set misses [regexp -all -inline -line {^Warning.*(?:not found|no valid objects|not a valid).*$} $messages]
set expected [regexp -all -inline -line {^Warning.*'u_lane[0-7]/gate_[rt]x_enable' is not a valid endpoint.*$} $messages]
puts "  constraints: $mode, [llength $misses] objects not found or not valid, of which [llength $expected] are the top's own -to on the lanes' gate_*_enable pins (replaced by the lanes' bounds)"
set unexpected [lsearch -all -inline -not -regexp $misses {'u_lane[0-7]/gate_[rt]x_enable' is not a valid endpoint}]
set constraint_faults {}
if {[llength $unexpected] > 0} {
  lappend constraint_faults "[llength $unexpected] constraint objects not found or not valid, such as: [lindex $unexpected 0]"
}
elapsed "constraints"
