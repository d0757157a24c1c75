# The lanes' SerDes pins and their rx and tx scan chains have no register at this level, so the
# sign-off's mean-arrival reference, which leaves hardened blocks out, would count their budgets from
# the clock port. A lane's own configuration counts them from the mean arrival at its registers, so
# here each budget counts from the lane's clock pin plus the mean tree latency inside the lane,
# read from the clock-tree paths of the lane's timing view (the first one loaded).
proc lane_tree_latency {pin} {
  set library [lindex [get_libs pcs_lane*] 0]
  set channel [open [get_property $library filename]]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in [get_name $library]"
  }
  set body [string range $text $start [expr {$start + 1000}]]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.e\]+)\"\\)"
    if {![regexp $pattern $body -> value]} {
      error "no $type rise on $pin in [get_name $library]"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

set rx_tree [lane_tree_latency rx_clk]
set tx_tree [lane_tree_latency tx_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_edge(rx$lane) [list -clock rx$lane -reference_pin [get_pins u_lane$lane/rx_clk]]
  set lane_edge(tx$lane) [list -clock tx$lane -reference_pin [get_pins u_lane$lane/tx_clk]]
  set lane_tree(rx$lane) $rx_tree
  set lane_tree(tx$lane) $tx_tree
}
