set level $::env(LEVEL)
# a test case may load and change a database itself, then source this file
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/final.odb"}]
if {[ord::get_db_block] eq "NULL"} {
  if {![file readable $database]} {
    puts "FAIL slvt share $level: cannot read $database"
    exit 1
  }
  read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL slvt share $level: $database holds no design"
  exit 1
}
set limit 35.0

# the level's own logic and tie cells by threshold flavor; taps, end caps, decaps and fill left out
set counts [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavor
}
if {[llength $unknown] > 0} {
  puts "FAIL slvt share $level: [llength $unknown] cells of no known flavor, such as [lindex $unknown 0]"
  exit 1
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  puts "FAIL slvt share $level: no cells in $database"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "  %s: %d cells, RVT %d, LVT %d, SLVT %d" $database $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
if {$share > $limit} {
  puts [format "FAIL slvt share %s: %.1f%% of cells, over %.0f%%" $level $share $limit]
  exit 1
}
puts [format "PASS slvt share %s: %.1f%% of cells, at most %.0f%%" $level $share $limit]
