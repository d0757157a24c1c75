# The stitched partition with scan faults planted, which the floorplan check's scan test must report:
# a core flop's scan enable taken from scan_mode, the first flops of chains 0 (rx) and 6 (core) at
# position 100 swapping their scan inputs so both chains mix domains, and chain 9 cut after the first
# synchronizer first stage on it, with scan_out[9] moved to that stage's output.
# DATABASE=build/pcs_lane/scan.odb openroad -exit -no_splash -no_init tests/cases/scan_bad_chains/run.tcl
# must exit 1.

set ::level pcs_lane
read_db $::env(DATABASE)
set block [ord::get_db_block]

# chains in the report beside the database
set report [open [file join [file dirname $::env(DATABASE)] scan_chains.txt]]
set chains {}
set chain ""
while {[gets $report line] >= 0} {
  if {[regexp {^chain ([0-9]+) } $line -> chain]} {
    continue
  }
  if {$chain ne "" && [regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $chain [$block findInst $name]
  }
}
close $report

# scan enable from scan_mode
set flop [lindex [dict get $chains 7] 50]
set enable [$flop findITerm SE]
$enable disconnect
$enable connect [[$block findBTerm scan_mode] getNet]

# rx and core chains crossed
set rx_flop [lindex [dict get $chains 0] 100]
set core_flop [lindex [dict get $chains 6] 100]
set rx_source [[$rx_flop findITerm SI] getNet]
set core_source [[$core_flop findITerm SI] getNet]
[$rx_flop findITerm SI] disconnect
[$core_flop findITerm SI] disconnect
[$rx_flop findITerm SI] connect $core_source
[$core_flop findITerm SI] connect $rx_source

# chain 9 ends on a first stage
foreach flop [dict get $chains 9] {
  if {[string match *stage1* [$flop getName]]} {
    set first $flop
    break
  }
}
set second [lindex [dict get $chains 9] [expr {[lsearch -exact [dict get $chains 9] $first] + 1}]]
[$second findITerm SI] disconnect
[$second findITerm SI] connect [[$second findITerm QN] getNet]
set output [$block findBTerm {scan_out[9]}]
$output disconnect
$output connect [[$first findITerm QN] getNet]

source scripts/check_floorplan.tcl
