source flow/open.tcl
load_stage gpl SS

set block [ord::get_db_block]
set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set longest_chain 600

# chains of each domain, in scan port order, by the package's counts
set chain_counts [dict get {
  pcs_lane {rx LANE_RX_CHAINS tx LANE_TX_CHAINS core LANE_CORE_CHAINS}
  isonoe_pcs {core TOP_CORE_CHAINS mgmt TOP_MGMT_CHAINS}
} $level]
set package ""
foreach source [dict get [read_design_json $::env(DESIGN_JSON)] files] {
  if {[string match *_pkg.sv $source]} {
    set channel [open $source]
    append package [read $channel]
    close $channel
  }
}
dict for {domain constant} $chain_counts {
  if {![regexp "localparam\\s+int\\s+$constant\\s*=\\s*(\\d+)\\s*;" $package -> count]} {
    utl::error FLW 20 "the design's package sets no $constant"
  }
  dict set chain_counts $domain $count
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
      return ""
    }
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

# flops by domain; reset synchronizers keep their asynchronous flop and stay out of the chains
set domain_of {}
set scan_flops {}
set reset_flops {}
set faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFFASRHQN* $master]} {
    lappend reset_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    lappend faults "[$inst getName] ($master) is neither a scan flop nor a reset synchronizer"
    continue
  } else {
    continue
  }
  set port [clock_root [$inst findITerm CLK]]
  regsub {_clk$} $port {} domain
  if {$port eq "" || ([string match SDFH* $master] && ![dict exists $chain_counts $domain])} {
    lappend faults "[$inst getName] is clocked from [expr {$port eq "" ? "no port" : $port}]"
  }
  dict set domain_of $inst $domain
}
if {[llength $faults] > 0} {
  utl::error FLW 21 "flops that cannot be stitched:\n[join [lrange $faults 0 19] \n]"
}

# the domains of the flops in the combinational fan-in of a net
set cone {}
proc cone_domains {net} {
  global cone domain_of
  if {[dict exists $cone $net]} {
    return [dict get $cone $net]
  }
  dict set cone $net {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $domain_of $inst]} {
      lappend found [dict get $domain_of $inst]
      continue
    }
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[cone_domains [$input getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set cone $net $found
  return $found
}

# flops that are fed through buffers and inverters alone from a net
proc direct_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[direct_flops $output]
      }
    }
  }
  return $found
}

# A synchronizer's first stage, or any flop whose data comes from another domain, never ends a
# chain: the scan output port would load it. A first stage is stitched straight into its own
# second stage, so the only scan load on the resolving net is the partner's scan input.
set first_stages {}
set partner {}
foreach inst $scan_flops {
  set domain [dict get $domain_of $inst]
  set data [[$inst findITerm D] getNet]
  set sources [expr {$data eq "NULL" ? {} : [cone_domains $data]}]
  if {![string match *stage1* [$inst getName]] && [lsearch -exact -not $sources $domain] < 0} {
    continue
  }
  dict set first_stages $inst 1
  set output [[$inst findITerm QN] getNet]
  if {[string match *stage1* [$inst getName]] && $output ne "NULL"} {
    set next [direct_flops $output]
    if {[llength $next] == 1 && [dict get $domain_of [lindex $next 0]] eq $domain} {
      dict set partner $inst [lindex $next 0]
    }
  }
}
set second_stages [dict values $partner]

# stitching units by domain (a first stage with its partner, else one flop) at the unit's centre
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set units {}
foreach inst $scan_flops {
  if {$inst in $second_stages} {
    continue
  }
  set members [list $inst]
  if {[dict exists $partner $inst]} {
    lappend members [dict get $partner $inst]
  }
  dict lappend units [dict get $domain_of $inst] [list {*}[centre $inst] $members]
}

# equal shares of a domain's units, as strips across the edge that holds the scan pins
proc strips {units count axis} {
  set sorted [lsort -integer -index $axis $units]
  set regions {}
  for {set i 0} {$i < $count} {incr i} {
    set from [expr {int(round(double([llength $sorted]) * $i / $count))}]
    set to [expr {int(round(double([llength $sorted]) * ($i + 1) / $count)) - 1}]
    lappend regions [lrange $sorted $from $to]
  }
  return $regions
}

proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    utl::error FLW 22 "$name is not placed"
  }
  return [list $x $y]
}

# nearest-neighbour walk from the unit closest to a point
proc walk {units start} {
  set order {}
  lassign $start x y
  while {[llength $units] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign [centre [lindex $unit 2 end]] x y
  }
  return $order
}

# A chain runs out from its scan pins through one half of its region and back through the other,
# so that both port links stay short: the halves are split along the line from the pins to the
# region's centre, and the second half's walk from the pins is reversed.
proc out_and_back {units pin} {
  lassign $pin x y
  set count [llength $units]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 0}]] / double($count)}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 1}]] / double($count)}]
  set across [expr {abs($centre_x - $x) >= abs($centre_y - $y) ? 1 : 0}]
  set sorted [lsort -integer -index $across $units]
  set half [expr {$count / 2}]
  set back [walk [lrange $sorted $half end] $pin]
  return [concat [walk [lrange $sorted 0 [expr {$half - 1}]] $pin] [lreverse $back]]
}

# Strips run along the scan pins' edge in the pins' order, so each chain starts and ends near its
# own pins: the port paths are timed at the functional clock, the flop-to-flop links only in shift.
set die [$block getDieArea]
lassign [pin_centre "scan_in\[0\]"] x y
set edge_distance [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] [expr {$y - [$die yMin]}] \
                     [expr {[$die yMax] - $y}]]
set axis [expr {[lsearch -exact $edge_distance [tcl::mathfunc::min {*}$edge_distance]] < 2 ? 1 : 0}]

# a chain's last flop drives scan_out on its own output net, so it must be neither a crossing
# receiver nor a flop that already drives a port
proc can_end {flop} {
  set output [[$flop findITerm QN] getNet]
  return [expr {![dict exists $::first_stages $flop] && ($output eq "NULL" || [llength [$output getBTerms]] == 0)}]
}

# chains by domain in port order
set chains {}
set first 0
dict for {domain count} $chain_counts {
  if {![dict exists $units $domain]} {
    utl::error FLW 23 "no scan flop is clocked by ${domain}_clk"
  }
  set numbers {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend numbers [list $chain [lindex [pin_centre "scan_in\[$chain\]"] $axis]]
  }
  set numbers [lmap pair [lsort -integer -index 1 $numbers] {lindex $pair 0}]
  foreach chain $numbers region [strips [dict get $units $domain] $count $axis] {
    set order [out_and_back $region [pin_centre "scan_in\[$chain\]"]]
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && ![can_end [lindex $order $last 2 end]]} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 24 "no flop of chain $chain may end it"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    set flops {}
    foreach step $order {
      lappend flops {*}[lindex $step 2]
    }
    if {[llength $flops] > $longest_chain} {
      utl::error FLW 25 "chain $chain ($domain) would hold [llength $flops] flops, over $longest_chain"
    }
    lappend chains [list $chain $domain $flops]
  }
  incr first $count
}
set chains [lsort -integer -index 0 $chains]

# stitch: scan_in to the first flop, each QN to the next SI, the last QN to scan_out in place of
# the tie-low that the RTL leaves there
set links 0
foreach entry $chains {
  lassign $entry chain domain flops
  set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$input eq "NULL" || [llength [$input getITerms]] > 0} {
    utl::error FLW 26 "scan_in\[$chain\] is not a free input"
  }
  set source $input
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [[$flop findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_link_$links"]
      [$flop findITerm QN] connect $source
    }
    incr links
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tie [$output getNet]
  $output disconnect
  $output connect $source
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
  }
}

# every scan flop on exactly one chain
set stitched 0
foreach entry $chains {
  incr stitched [llength [lindex $entry 2]]
}
if {$stitched != [llength $scan_flops]} {
  utl::error FLW 27 "$stitched of [llength $scan_flops] scan flops are on a chain"
}

# chain report: summary, reset synchronizers left out, then each chain from scan_in to scan_out
proc distance {from to} {
  return [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $::unit}]
}

set report [open $build/scan_chains.txt w]
puts $report "# scan chains of $level, written by flow/scan.tcl from gpl.odb (lengths in um, Manhattan)"
puts $report [format "%-6s %-6s %6s %8s %8s %8s  %s" chain clock flops links_um in_um out_um last_flop]
foreach entry $chains {
  lassign $entry chain domain flops
  set wire 0.0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set wire [expr {$wire + [distance [centre [lindex $flops $i-1]] [centre [lindex $flops $i]]]}]
  }
  set line [format "%-6d %-6s %6d %8.1f %8.1f %8.1f  %s" $chain $domain [llength $flops] $wire \
              [distance [pin_centre "scan_in\[$chain\]"] [centre [lindex $flops 0]]] \
              [distance [centre [lindex $flops end]] [pin_centre "scan_out\[$chain\]"]] \
              [[lindex $flops end] getName]]
  puts $report $line
  puts "scan chain $line"
}
puts $report ""
puts $report "reset synchronizer flops left out: [llength $reset_flops]"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $reset_flops] {
  puts $report "  [dict get $domain_of $inst] [$inst getName]"
}
puts $report ""
puts $report "synchronizer first stages and other crossing receivers (never last): [dict size $first_stages]"
puts $report "first stages stitched straight into their second stage: [dict size $partner]"
foreach entry $chains {
  lassign $entry chain domain flops
  puts $report ""
  puts $report "chain $chain $domain [llength $flops]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
}
close $report
puts "scan: [llength $chains] chains, $stitched flops, [llength $reset_flops] reset synchronizer flops left out"

write_db $build/scan.odb
