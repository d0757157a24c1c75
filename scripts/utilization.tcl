set level $::env(LEVEL)
# a test case may load and change a database itself, then source this file
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/final.odb"}]
if {[ord::get_db_block] eq "NULL"} {
  if {![file readable $database]} {
    puts "FAIL utilization $level: cannot read $database"
    exit 1
  }
  read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL utilization $level: $database holds no design"
  exit 1
}
set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# area covered by a list of boxes {x0 y0 x1 y1}, overlaps counted once
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$high <= $top} {
        continue
      }
      set covered [expr {$covered + $high - max($low, $top)}]
      set top $high
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

# own standard cells: logic and tie cells, not taps, end caps, decaps or fill
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
set cell_area 0.0
set cells 0
set reserved {}
set hard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr hard
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lassign {0 0 0 0} west south east north
    if {$halo ne "NULL"} {
      lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] west south east north
    }
    lappend reserved [list \
      [expr {max([$box xMin] - $west, [lindex $core_box 0])}] \
      [expr {max([$box yMin] - $south, [lindex $core_box 1])}] \
      [expr {min([$box xMax] + $east, [lindex $core_box 2])}] \
      [expr {min([$box yMax] + $north, [lindex $core_box 3])}]]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
  }
}
set reserved_area [expr {[union_area $reserved] / $unit / $unit}]
set free [expr {$core_area - $reserved_area}]
if {$cells == 0 || $free <= 0} {
  puts "FAIL utilization $level: $cells cells, [format %.1f $free] um2 of free core in $database"
  exit 1
}
set utilization [expr {100.0 * $cell_area / $free}]
set start [dict get {pcs_lane 58 isonoe_pcs 52} $level]
puts [format "  %s: %d cells, %.1f um2 of cell area; core %.1f um2, less %.1f um2 of %d hard instances with their halos, leaves %.1f um2" \
  $database $cells $cell_area $core_area $reserved_area $hard $free]
puts [format "  utilization %.1f%% against the specification's start of %d%% (reported, no final target)" $utilization $start]
puts [format "PASS utilization %s: %.1f%% (start %d%%)" $level $utilization $start]
