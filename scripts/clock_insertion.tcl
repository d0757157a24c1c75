set check $::env(CHECK)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "isonoe_pcs"}]
if {$check ni {core lane} || $level ni {isonoe_pcs pcs_lane} || ($check eq "core" && $level ne "isonoe_pcs")} {
  puts "FAIL clock insertion: CHECK=$check LEVEL=$level, expected CHECK=core or lane, and LEVEL=pcs_lane only for lane"
  exit 1
}

if {$level eq "isonoe_pcs"} {
  source [file join [file dirname [info script]] flat_design.tcl]
  set input_faults $constraint_faults
} else {
  source flow/kit.tcl
  proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
  }
  set corner SS
  sta::suppress_msg 1212
  foreach vt {LVT RVT SLVT} {
    foreach lib [kit_libs $vt $corner] {
      read_liberty $lib
    }
  }
  set input_faults {}
  set netlist [setting LANE_NETLIST build/pcs_lane/final.v]
  set spef [setting LANE_SPEF build/pcs_lane/final_ss.spef]
  set sdc [setting SDC constraints/pcs_lane/func.sdc]
  foreach file [concat [list $netlist] $sdc] {
    if {![file readable $file]} {
      puts "FAIL clock insertion lane: cannot read $file"
      exit 1
    }
  }
  read_verilog $netlist
  link_design pcs_lane
  set parasitics 0
  if {$spef ne "none"} {
    if {![file readable $spef]} {
      puts "FAIL clock insertion lane: cannot read $spef"
      exit 1
    }
    read_spef $spef
    set parasitics 1
  }
  set ::clock_tree_built 1
  foreach file $sdc {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  puts "  $netlist, $spef, $sdc at SS"
}
if {!$parasitics} {
  lappend input_faults "no parasitics were read"
}
set faults {}

# register and SRAM clock pins of one clock, with their latest rising arrival less the port's. The
# SRAM's read clock has checks but no register, so its clock pins are added by name.
proc insertion {clock port} {
  set origin [get_property [sta::get_port_pin $port] arrival_max_rise]
  if {$origin eq "" || [string match *INF $origin]} {
    set origin 0.0
  }
  set pins [all_registers -clock $clock -clock_pins]
  foreach sram [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    foreach name {rclk wclk} {
      set pin [get_pins -quiet [get_full_name $sram]/$name]
      if {[llength $pin] == 1 && [lsearch -exact [get_full_name [get_property $pin clocks]] $clock] >= 0} {
        lappend pins $pin
      }
    }
  }
  set sinks {}
  set seen {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF $arrival]} {
      continue
    }
    lappend sinks [list $name [expr {$arrival - $origin}]]
  }
  return $sinks
}

proc judge {name sinks insertion_limit skew_limit} {
  global faults
  if {[llength $sinks] == 0} {
    lappend faults "$name reaches no register"
    return
  }
  set sorted [lsort -real -index 1 $sinks]
  lassign [lindex $sorted 0] early_pin early
  lassign [lindex $sorted end] late_pin late
  set skew [expr {$late - $early}]
  puts [format "  %-6s %6d sinks, insertion %6.1f to %6.1f ps (limit %.0f), skew %5.1f ps (limit %.0f)" \
    $name [llength $sinks] $early $late $insertion_limit $skew $skew_limit]
  puts "         earliest $early_pin, latest $late_pin"
  if {$late > $insertion_limit} {
    lappend faults [format "%s insertion %.1f ps at %s, over %.0f ps" $name $late $late_pin $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend faults [format "%s skew %.1f ps, over %.0f ps" $name $skew $skew_limit]
  }
}

# arrivals are read only from an updated timing graph
report_worst_slack -max
puts "  arrivals are the latest rising edges at SS with the SDC's derates, less the clock port's own"
if {$check eq "core"} {
  set sinks [insertion core [get_ports core_clk]]
  set macros 0
  foreach sink $sinks {
    if {[string match */u_ram/* [lindex $sink 0]]} {
      incr macros
    }
  }
  puts "  $macros of the core sinks are SRAM clock pins"
  if {$macros != 32} {
    lappend faults "$macros SRAM clock pins among the core sinks, expected 32"
  }
  judge core $sinks 600 100
} elseif {$level eq "isonoe_pcs"} {
  for {set lane 0} {$lane < 8} {incr lane} {
    foreach side {rx tx} {
      judge $side$lane [insertion $side$lane [get_ports ${side}${lane}_clk]] 350 80
    }
  }
} else {
  foreach side {rx tx} {
    judge $side [insertion $side [get_ports ${side}_clk]] 350 80
  }
}

set where [expr {$level eq "isonoe_pcs" ? "flat top" : "lane alone"}]
set faults [concat $faults $input_faults]
if {[llength $faults] > 0} {
  puts "FAIL clock insertion $check, $where: [lindex $faults 0]"
  foreach fault [lrange $faults 1 end] {
    puts "  $fault"
  }
  exit 1
}
puts "PASS clock insertion $check, $where: every insertion and skew within its limit"
