# unreadable input for scripts/utilization.tcl: the lane with every standard cell removed, so no
# utilization can be measured and the check must fail
read_db $::env(DATABASE)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "  removed $removed cells"
set ::env(LEVEL) pcs_lane
source scripts/utilization.tcl
