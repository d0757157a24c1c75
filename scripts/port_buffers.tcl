# every switching port of the top meets a buffer first: one of the top's own, or, where the port
# net only joins lane pins, the lane's own port buffer behind each of those pins
set top_database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/isonoe_pcs/final.odb"}]
set lane_database [expr {[info exists ::env(LANE_DATABASE)] ? $::env(LANE_DATABASE) : "build/pcs_lane/final.odb"}]
if {[ord::get_db_block] eq "NULL"} {
  if {![file readable $top_database]} {
    puts "FAIL port buffers: cannot read $top_database"
    exit 1
  }
  read_db $top_database
}
set block [ord::get_db_block]
if {![file readable $lane_database]} {
  puts "FAIL port buffers: cannot read $lane_database"
  exit 1
}
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $lane_database
if {[$lane_db getChip] eq "NULL"} {
  puts "FAIL port buffers: $lane_database holds no design"
  exit 1
}
set lane_block [[$lane_db getChip] getBlock]

# a port meets logic directly where an input has a load, or an output a driver, other than a
# buffer, a hold buffer or an inverter; clock ports feed their root gates and are left out
proc meets_logic {bterm net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|HB|INV)} [$master getName]]} {
      continue
    }
    if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) ||
        ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
      return 1
    }
  }
  return 0
}

proc signal_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} &&
        ![string match *clk [$bterm getName]]} {
      lappend ports $bterm $net
    }
  }
  return $ports
}

# lane ports, each judged once in the lane's own database
set lane_ports [dict create]
foreach {bterm net} [signal_ports $lane_block] {
  dict set lane_ports [$bterm getName] [expr {![meets_logic $bterm $net]}]
}

set top_buffered 0
set through_lanes 0
set unloaded 0
set faults {}
foreach {bterm net} [signal_ports $block] {
  set name [$bterm getName]
  if {[meets_logic $bterm $net]} {
    lappend faults "$name meets logic at the top"
    continue
  }
  set lane_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "pcs_lane"} {
      lappend lane_pins [[$iterm getMTerm] getName]
    }
  }
  if {[llength [$net getITerms]] == 0} {
    incr unloaded
    continue
  }
  if {[llength $lane_pins] == 0} {
    incr top_buffered
    continue
  }
  set unbuffered {}
  foreach pin $lane_pins {
    if {![dict exists $lane_ports $pin] || ![dict get $lane_ports $pin]} {
      lappend unbuffered $pin
    }
  }
  if {[llength $unbuffered] > 0} {
    lappend faults "$name reaches lane pin [lindex $unbuffered 0], which meets logic inside the lane"
  } else {
    incr through_lanes
  }
}

puts "  $top_database: $top_buffered ports on a top buffer, $through_lanes through the lanes' port buffers, $unloaded on no cell"
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}
if {[llength $faults] > 0} {
  puts "FAIL port buffers: [llength $faults] ports meet logic before a buffer"
  exit 1
}
if {$top_buffered + $through_lanes == 0} {
  puts "FAIL port buffers: no port found in $top_database"
  exit 1
}
puts "PASS port buffers: $top_buffered ports on a top buffer and $through_lanes through the lanes' own port buffers"
