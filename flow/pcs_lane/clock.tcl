# clock wires are estimated on the clock layers, not at the platform's average of 51 ohm/um
set_wire_rc -clock -layers [split [string map {- " "} $clock_layers]]

# root nets: the pins and the root gates' outputs, found before the builder buffers them
set block [ord::get_db_block]
set roots {}
foreach port {core_clk rx_clk tx_clk} {
  set net [[$block findBTerm $port] getNet]
  lappend roots $net
  if {$port eq "core_clk"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      lappend roots [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}

# one tree a clock net: core_clk, the short pin nets of rx_clk and tx_clk, the root gates' outputs
# and, below those, the FIFO entry gates' outputs; the builder balances each gate's subtree into
# the tree above it
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -apply_ndr none -dont_use_dummy_load
repair_clock_nets

# double spacing on each root net and the first level of buffers below it. Double width as well
# left about 1,400 rect-only and 900 spacing markers on M4 and M5 after the router's first pass
# when it was given to the entry gates' trunks too.
proc tree_trunk {net depth} {
  set nets [list $net]
  if {$depth == 0} {
    return $nets
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets {*}[tree_trunk [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
    }
  }
  return $nets
}
create_ndr -name clock_root -spacing {*2}
foreach root $roots {
  foreach net [tree_trunk $root 1] {
    assign_ndr -ndr clock_root -net [$net getName]
  }
}
