# The stitched partition with one chain link cut: the scan input of the 200th flop of chain 3 is
# looped back to the flop's own output, as it was before stitching, and the netlist is written out.
# DATABASE=build/pcs_lane/scan.odb NETLIST=build/scan_shift/scan_bad_cut/pcs_lane.v
#   openroad -exit -no_splash -no_init tests/cases/scan_bad_cut/cut.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

# the 200th flop of chain 3 in the chain report beside the database
set report [open [file join [file dirname $::env(DATABASE)] scan_chains.txt]]
set flops {}
set chain ""
while {[gets $report line] >= 0} {
  if {[regexp {^chain ([0-9]+) } $line -> chain]} {
    continue
  }
  if {$chain eq "3" && [regexp {^  (\S+)$} $line -> name]} {
    lappend flops $name
  }
}
close $report
set flop [$block findInst [lindex $flops 199]]
if {$flop eq "NULL"} {
  error "chain 3 has no 200th flop in the report"
}

set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$flop findITerm QN] getNet]
puts "cut the link into [$flop getName]"

file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
