set core_period 941.176
set lane_period 1204.706

# clocks
create_clock -name core -period $core_period [get_ports core_clk]
create_clock -name rx -period $lane_period [get_ports rx_clk]
create_clock -name tx -period $lane_period [get_ports tx_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core]
set_clock_uncertainty -setup [expr {0.03 * $lane_period}] [get_clocks {rx tx}]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode: test mode off, so the gates' test enables are not timed here
set_case_analysis 0 [get_ports scan_mode]

# shift held off. The flow leaves scan_en free instead, under the bound set with the scan ports,
# so that shift paths get hold repair.
if {![info exists ::scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# the Liberty views are written with undriven clock ports, because write_timing_model
# would add the buffer's delay to every arc
if {![info exists ::lane_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk tx_clk}]
}

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core]
set rx_edge [at_mean_arrival rx]
set tx_edge [at_mean_arrival tx]

# serdes pins, at the die's 450 ps plus 30 ps for the top's port buffer and wire. The receive
# data count from rx_clk at the pin, not from the mean register arrival: at the die the SerDes
# launches them against the clock it sends beside them, and the top has no register of its own
# on them, so the lane holds its data against its pin and carries the delay for its own tree.
set serdes_budget 480
set_input_delay -clock rx -max $serdes_budget [get_ports rx_data*]
set_input_delay -clock rx -min 0 [get_ports rx_data*]
set_output_delay {*}$tx_edge -max $serdes_budget [get_ports {tx_data* tx_quiet}]
set_output_delay {*}$tx_edge -min 0 [get_ports {tx_data* tx_quiet}]

# north edge, configuration bus and gate enables, 35% of the period outside
set core_budget [expr {0.35 * $core_period}]
set core_inputs [get_ports {lane_rst_n lane_rehunt lane_fast_hunt lane_tx_data* lane_tx_valid lane_tx_lpi lane_tx_refresh cfg_req cfg_write cfg_addr* cfg_wdata* gate_rx_enable gate_tx_enable}]
set core_outputs [get_ports {lane_rx_data* lane_rx_valid lane_rx_marker lane_rx_type* lane_rx_count* lane_rx_locked lane_tx_ready lane_tx_start lane_tx_own lane_tx_quiet cfg_ack cfg_rdata*}]
set_input_delay {*}$core_edge -max $core_budget $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $core_budget $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# reset hold flags, launched in their own domains
set lane_budget [expr {0.35 * $lane_period}]
set_output_delay {*}$rx_edge -max $lane_budget [get_ports lane_rx_reset]
set_output_delay {*}$rx_edge -min 0 [get_ports lane_rx_reset]
set_output_delay {*}$tx_edge -max $lane_budget [get_ports lane_tx_reset]
set_output_delay {*}$tx_edge -min 0 [get_ports lane_tx_reset]

# scan chains 0 to 4 rx, 5 tx, 6 to 11 core, at 30% of their clock's period
set scan_ports {rx {0 1 2 3 4} tx {5} core {6 7 8 9 10 11}}
foreach {clock chains} $scan_ports {
  set edge [set ${clock}_edge]
  set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
  foreach chain $chains {
    set_input_delay {*}$edge -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# the flow's free scan_en, launched on core and bounded on its data path wherever it lands, so
# that its core reference sets no edge pair with the lane clocks. scan_en only changes in scan
# shift, with every clock at 10 ns, so the bound and the input budget are scan shift's (10 ns and
# 3 ns).
if {[info exists ::scan_free]} {
  set_input_delay {*}$core_edge -max 3000 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

source [file join [file dirname [info script]] crossings.sdc]
