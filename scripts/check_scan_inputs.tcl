source flow/kit.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL scan inputs: $message"
  exit 1
}

# libraries of one corner, as only the connections are read
sta::suppress_msg 1212
set libraries {}
if {[catch {
  foreach vt {LVT RVT SLVT} {
    lappend libraries {*}[kit_libs $vt SS]
  }
  lappend libraries [macro_lib fakeregfile_128x64]
} result]} {
  fail "cannot find the kit's libraries: $result"
}
foreach library $libraries {
  if {[catch {read_liberty $library} result]} {
    fail "cannot read $library: $result"
  }
}

# both levels' netlists, linked flat under the top
set lane_netlist [setting LANE_NETLIST build/pcs_lane/final.v]
set top_netlist [setting TOP_NETLIST build/isonoe_pcs/final.v]
foreach netlist [list $lane_netlist $top_netlist] {
  if {![file readable $netlist]} {
    fail "cannot read $netlist"
  }
  puts "  read $netlist ([clock format [file mtime $netlist] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
  if {[catch {read_verilog $netlist} result]} {
    fail "cannot read $netlist: $result"
  }
}
sta::redirect_string_begin
set code [catch {link_design isonoe_pcs} result]
set messages [sta::redirect_string_end]
if {$code || !$result} {
  fail "cannot link isonoe_pcs: $result $messages"
}

# The kit's tap cells have no timing view and stay black boxes. Any other missing module means a
# netlist was not read or does not match the other level.
set missing {}
foreach {line module} [regexp -all -inline -line {module (\S+) not found} $messages] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    lappend missing $module
  }
}
if {[llength $missing] > 0} {
  fail "no netlist or library defines [join [lsort -unique $missing] {, }]"
}

proc cell_name {inst} {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    return ""
  }
  return [$cell name]
}

proc connected {pin} {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_top_level_port] || [$other is_leaf]} {
      lappend pins $other
    }
  }
  $iterator finish
  return $pins
}

# the one driver of the net on a load pin
proc driver {pin} {
  set drivers {}
  foreach other [connected $pin] {
    if {[$other is_driver]} {
      lappend drivers $other
    }
  }
  return $drivers
}

# A scan enable passes if it comes from the scan_en port through buffers alone, so that case
# analysis on scan_en holds every SE pin at 0. Each net's answer is kept, as thousands share one.
set enable_result {}
set enable_buffers {}
proc enable_source {pin} {
  global enable_result enable_buffers
  set drivers [driver $pin]
  if {[llength $drivers] == 0} {
    return "nothing"
  }
  if {[llength $drivers] > 1} {
    return "[llength $drivers] drivers"
  }
  set source [lindex $drivers 0]
  if {[dict exists $enable_result $source]} {
    return [dict get $enable_result $source]
  }
  if {[$source is_top_level_port]} {
    set answer [expr {[$source port_name] eq "scan_en" ? "" : "port [$source port_name]"}]
  } else {
    set inst [$source instance]
    set cell [cell_name $inst]
    if {[regexp {^(BUF|HB)} $cell]} {
      dict set enable_buffers $inst 1
      # marked before the walk goes on, so that a ring of buffers ends
      dict set enable_result $source "a ring of buffers at [get_full_name $source]"
      set answer [enable_source [$inst find_pin A]]
    } else {
      set answer "[get_full_name $source] ([expr {$cell eq "" ? [get_property $inst ref_name] : $cell}])"
    }
  }
  dict set enable_result $source $answer
  return $answer
}

# every scan input port, by chain number
set top [sta::top_instance]
set ports {}
set iterator [$top pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  if {[regexp {^scan_in\[(\d+)\]$} [$pin port_name] -> chain]} {
    lappend ports [list $chain $pin]
  }
}
$iterator finish
set ports [lsort -integer -index 0 $ports]
if {[llength $ports] == 0} {
  fail "the top has no scan_in port"
}

# Follow each port's fanout through buffers, inverters and lockup latches (D to Q) to the register
# pins that it reaches. Only a scan flop's SI ends a path.
set faults {}
set passed {}
set latches {}
set endpoints 0
set enable_nets {}
foreach entry $ports {
  lassign $entry chain port
  set name "scan_in\[$chain\]"
  set reached 0
  set visited [dict create $port 1]
  set sources [list $port]
  while {[llength $sources] > 0} {
    set sources [lassign $sources source]
    foreach load [connected $source] {
      if {![$load is_load] || [dict exists $visited $load]} {
        continue
      }
      dict set visited $load 1
      if {[$load is_top_level_port]} {
        lappend faults "$name reaches the output port [$load port_name]"
        continue
      }
      set inst [$load instance]
      set cell [cell_name $inst]
      set input [$load port_name]
      if {[regexp {^(BUF|HB|INV|CKINV)} $cell] && $input eq "A"} {
        dict set passed $inst 1
        lappend sources [$inst find_pin Y]
      } elseif {[regexp {^(DHL|DLL)} $cell] && $input eq "D"} {
        dict set latches $inst 1
        lappend sources [$inst find_pin Q]
      } elseif {[regexp {^(SDFH|SDFL)} $cell] && $input eq "SI"} {
        incr reached
        set enable [$inst find_pin SE]
        set answer [enable_source $enable]
        if {$answer ne ""} {
          lappend faults "$name reaches [get_full_name $load], whose SE is driven from $answer, not from scan_en through buffers"
        } else {
          dict set enable_nets [lindex [driver $enable] 0] 1
        }
      } else {
        set kind [expr {$cell eq "" ? "[get_property $inst ref_name], no library cell" : $cell}]
        lappend faults "$name reaches [get_full_name $load] ($kind), which is not a scan input"
      }
    }
  }
  if {$reached == 0} {
    lappend faults "$name reaches no scan flop"
  }
  incr endpoints $reached
}

puts "  ports [llength $ports], buffers and inverters passed [dict size $passed], lockup latches passed\
  [dict size $latches], SI pins reached $endpoints"
puts "  SE drivers of those flops [dict size $enable_nets], buffers between them and scan_en\
  [dict size $enable_buffers]"
if {[llength $faults] > 0} {
  puts "FAIL scan inputs: [llength $faults] faults over [llength $ports] ports"
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
  exit 1
}
puts "PASS scan inputs: [llength $ports] ports reach only the SI pins of $endpoints scan flops, each with its SE from scan_en through buffers"
