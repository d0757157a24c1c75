# planted fault for scripts/slvt_share.tcl: every second RVT or LVT cell of the lane swapped to its
# SLVT twin in memory, which lifts the share well over 35%
read_db $::env(DATABASE)
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  if {[incr index] % 2} {
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "  swapped $swapped cells to SLVT"
set ::env(LEVEL) pcs_lane
source scripts/slvt_share.tcl
