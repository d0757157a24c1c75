# every lane of the flat top, or the lane's own database
if {[info exists ::env(FLAT)] && $::env(FLAT) eq "1"} {
  source [file join [file dirname [info script]] flat_design.tcl]
  set lanes {}
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend lanes u_lane$lane/
  }
  set source "flat top, $mode at $corner"
  set setup_faults $constraint_faults
  if {!$parasitics} {
    lappend setup_faults "no parasitics were read"
  }
} else {
  source flow/kit.tcl
  source flow/$::env(LEVEL)/settings.tcl
  source $::kit_dir/liberty_suppressions.tcl
  foreach vt $vt_list {
    foreach lib [kit_libs $vt SS] {
      read_liberty $lib
    }
  }
  if {![file readable $::env(DATABASE)]} {
    puts "FAIL gray bounds: cannot read $::env(DATABASE)"
    exit 1
  }
  read_db $::env(DATABASE)
  foreach sdc $::env(SDC) {
    read_sdc $sdc
  }
  set source "$::env(DATABASE) at SS"
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} {
      puts "FAIL gray bounds: cannot read $::env(SPEF)"
      exit 1
    }
    read_spef $::env(SPEF)
    append source " with $::env(SPEF)"
  }
  set lanes {""}
  set setup_faults {}
}

# the report prints two decimals
set margin 0.01
set failures {}
set bits 0
set worst_slack 1e9
set bounds {}

# every bit of each pointer, from its Gray register to its synchronizer, in every lane
foreach lane $lanes {
  foreach fifo {u_rx_fifo u_tx_fifo} {
    foreach side {write read} {
      set registers [get_cells -quiet $lane$fifo/${side}_gray*]
      set ends [get_pins -quiet $lane$fifo/g_${side}_sync*/stage1*/D]
      set pointer "$lane$fifo $side pointer"
      if {[llength $ends] == 0 || [llength $ends] != [llength $registers]} {
        lappend failures "$pointer: [llength $registers] Gray registers, [llength $ends] synchronizer inputs"
        continue
      }
      set starts {}
      foreach end $ends {
        incr bits
        set name [get_full_name $end]
        sta::redirect_string_begin
        report_checks -to $end -path_delay max -unconstrained -format full
        set report [sta::redirect_string_end]
        if {![regexp -line {^Startpoint: (\S+)} $report -> start]} {
          lappend failures "$name: no path reported, so the bit is cut by a false path or not timed"
          continue
        }
        if {![string match "$lane$fifo/${side}_gray*" $start]} {
          lappend failures "$name: starts at $start, not at the $side Gray register"
          continue
        }
        lappend starts $start
        if {![regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+max_delay\s*$} $report -> bound]} {
          lappend failures "$name: no max-delay bound (unconstrained, a false path or a clocked check)"
          continue
        }
        if {![regexp {Startpoint: \S+\s+\([^)]*clocked by (\S+)\)} $report -> source_clock]} {
          lappend failures "$name: no source clock in the report"
          continue
        }
        if {![regexp {Endpoint: \S+\s+\([^)]*clocked by (\S+)\)} $report -> clock]} {
          lappend failures "$name: no destination clock in the report"
          continue
        }

        # a bit slower than its source period can still be in flight when the next bit changes
        set period [get_property [get_clocks $clock] period]
        set source_period [get_property [get_clocks $source_clock] period]
        set limit_clock $clock
        if {$source_period < $period} {
          set period $source_period
          set limit_clock $source_clock
        }
        if {![regexp -line {^\s*([-0-9.]+)\s+data required time\s*$} $report -> required]
            || ![regexp -line {^\s*([-0-9.]+)\s+slack} $report -> slack]} {
          lappend failures "$name: no finite required time"
          continue
        }
        dict lappend bounds "$fifo $side into $clock" $bound
        set worst_slack [expr {min($worst_slack, $slack)}]
        if {$bound > $period + $margin || $required > $period + $margin} {
          lappend failures [format "%s: bound %.1f ps, required %.1f ps, over the %s period of %.1f ps" \
            $name $bound $required $limit_clock $period]
        }
      }
      if {[llength [lsort -unique $starts]] != [llength $registers]} {
        lappend failures "$pointer: [llength [lsort -unique $starts]] of [llength $registers] Gray registers start a bounded path"
      }
    }
  }
}

puts "  $source"
dict for {group values} $bounds {
  puts [format "  %-32s %3d bits, bound %.1f to %.1f ps" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {$bits > 0 && $worst_slack < 1e9} {
  puts [format "  worst slack of these paths %.1f ps" $worst_slack]
}
if {$bits == 0} {
  lappend failures "no pointer bits found"
}
set failures [concat $failures $setup_faults]
if {[llength $failures] > 0} {
  puts "FAIL gray bounds: [llength $failures] faults over $bits bits"
  foreach failure [lrange $failures 0 9] {
    puts "  $failure"
  }
  exit 1
}
puts "PASS gray bounds: $bits pointer bits in [llength $lanes] lanes, each a max-delay path required within the shorter of its source and destination periods"
