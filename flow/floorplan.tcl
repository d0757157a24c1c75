source flow/open.tcl

read_physical
read_views SS
read_verilog $build/synth.v
link_design $design

# synthesis buffers go, placement buffers again from real distances
remove_buffers

# every DFFHQN becomes its SDFH twin, scan enable on scan_en; the scan input loops back to the
# flop's own output until the chains are stitched, so no pin floats and no tie net fans out
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}.scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} {
    [$scan_flop findITerm SI] connect $output
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan flops: $swapped"

source flow/$level/floorplan.tcl

write_db $build/floorplan.odb
