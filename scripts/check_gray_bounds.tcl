# Every Gray pointer bit of both lane FIFOs must be timed as a max-delay path whose required time
# is finite and at most the shorter of the two periods (941.176 ps).
# LEVEL=pcs_lane DATABASE=build/pcs_lane/place.odb SDC=constraints/pcs_lane/func.sdc \
#   openroad -exit -no_splash -no_init scripts/check_gray_bounds.tcl
source flow/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
source $::kit_dir/liberty_suppressions.tcl
foreach vt $vt_list {
  foreach lib [kit_libs $vt SS] {
    read_liberty $lib
  }
}
read_db $::env(DATABASE)
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

set limit 941.176
# the report prints two decimals
set margin 0.01
set failures {}
set bits 0

foreach fifo {u_rx_fifo u_tx_fifo} {
  foreach side {write read} {
    set ends [get_pins -quiet $fifo/g_${side}_sync*/stage1*/D]
    if {[llength $ends] == 0} {
      lappend failures "$fifo $side pointer: no synchronizer input found"
      continue
    }
    foreach end $ends {
      incr bits
      set name [get_full_name $end]
      utl::teeStringBegin
      report_checks -to $end -path_delay max -unconstrained -format full
      set report [utl::teeStringEnd]
      if {![regexp -line {^Startpoint: (\S+)} $report -> start]} {
        lappend failures "$name: no path"
        continue
      }
      if {![string match "$fifo/${side}_gray*" $start]} {
        lappend failures "$name: starts at $start, not at the $side Gray register"
        continue
      }
      if {![regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+max_delay\s*$} $report -> bound]} {
        lappend failures "$name: no max-delay bound (unconstrained or a clocked check)"
        continue
      }
      if {$bound > $limit + $margin} {
        lappend failures "$name: bound [format %.1f $bound] ps, over $limit ps"
      }
    }
  }
}

if {[llength $failures] > 0} {
  puts "FAIL gray bounds: [llength $failures] of $bits bits"
  foreach failure [lrange $failures 0 9] {
    puts "  $failure"
  }
  exit 1
}
puts "PASS gray bounds: $bits pointer bits, each a max-delay path required within $limit ps"
