source flow/open.tcl

read_physical
read_views SS
read_verilog $build/synth.v
link_design $design

# synthesis buffers go, placement buffers again from real distances
remove_buffers

# an output that repeats another port (lane_rx_count is bits of lane_rx_data) gets its own net
# behind a buffer again: one net on two pins shorts two nets of the level above in its layout.
# Tied scan outputs are left to the scan stage, which gives each its chain's end.
set block [ord::get_db_block]
set split_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_[vt_tag [lindex $vt_list 0]]]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      set tied 1
    }
  }
  if {$tied} {
    continue
  }
  set outputs [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
  if {[llength [$net getBTerms]] < 2 || [llength $outputs] == 0} {
    continue
  }

  # every output leaves, and the shared net drops the port name, which the netlist writer would
  # otherwise read as the port itself
  $net rename port_shared_[string map {[ _ ] ""} [$net getName]]
  foreach bterm $outputs {
    set suffix [string map {[ _ ] ""} [$bterm getName]]
    set own [odb::dbNet_create $block port_split_net_$suffix]
    $bterm disconnect
    $bterm connect $own
    set buffer [odb::dbInst_create $block $split_buffer port_split_$suffix]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $own
    incr split
  }
}
puts "$split output ports split from a shared net"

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
