# planted fault for scripts/port_buffers.tcl: an AND gate hung on the first input port that now
# meets only a buffer, in memory, so that port meets logic before its buffer
read_db $::env(DATABASE)
set block [ord::get_db_block]
set gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $masters] == 1 && [string match BUFx* [lindex $masters 0]]} {
    set inst [odb::dbInst_create $block $gate planted_port_load]
    [$inst findITerm A] connect $net
    puts "  planted an AND gate on [$bterm getName]"
    break
  }
}
source scripts/port_buffers.tcl
