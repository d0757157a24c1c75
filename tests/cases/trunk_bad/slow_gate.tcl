# planted fault for scripts/trunk_arrival.tcl: the clock pin of lane 0's regional gate moved behind
# four small buffers beside it, which must put that gate out of step with the other ten
# DATABASE=build/isonoe_pcs/final.odb OUTPUT=build/trunk_dev/trunk_bad/slow_gate.odb
#   openroad -exit -no_splash -no_init tests/cases/trunk_bad/slow_gate.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set gate [$block findInst {u_core_trunk/g_region\[0\].u_regional_gate/u_gate/u_icg}]
if {$gate eq "NULL"} {
  error "no regional gate 0 in $::env(DATABASE)"
}
set clock_pin [$gate findITerm CLK]
set net [$clock_pin getNet]
lassign [$gate getOrigin] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set i 0} {$i < 4} {incr i} {
  set buffer [odb::dbInst_create $block $master trunk_bad_delay$i]
  set output [odb::dbNet_create $block trunk_bad_delay$i]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $output
}
$clock_pin disconnect
$clock_pin connect $net
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
puts "lane 0's gate clocked through 4 added buffers"
