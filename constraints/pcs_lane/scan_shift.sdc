set shift_period 10000

# clocks, every one from the tester
create_clock -name core -period $shift_period [get_ports core_clk]
create_clock -name rx -period $shift_period [get_ports rx_clk]
create_clock -name tx -period $shift_period [get_ports tx_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift: every scan flop on its scan input. scan_mode, which opens every gate through its test
# enable, is timed as a static input instead of being held at 1, because OpenSTA drops the rising
# arc of an ICG whose test enable is constant and would leave every gated register unclocked.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core]
set rx_edge [at_mean_arrival rx]
set tx_edge [at_mean_arrival tx]

# every port 3 ns from the tester
set tester_budget 3000

# serdes pins and reset hold flags
set_input_delay {*}$rx_edge -max $tester_budget [get_ports rx_data*]
set_input_delay {*}$rx_edge -min 0 [get_ports rx_data*]
set_output_delay {*}$rx_edge -max $tester_budget [get_ports lane_rx_reset]
set_output_delay {*}$rx_edge -min 0 [get_ports lane_rx_reset]
set_output_delay {*}$tx_edge -max $tester_budget [get_ports {tx_data* tx_quiet lane_tx_reset}]
set_output_delay {*}$tx_edge -min 0 [get_ports {tx_data* tx_quiet lane_tx_reset}]

# test mode, static during shift, reaching the gates of every domain
foreach edge [list $core_edge $rx_edge $tx_edge] {
  set_input_delay {*}$edge -max $tester_budget -add_delay [get_ports scan_mode]
  set_input_delay {*}$edge -min 0 -add_delay [get_ports scan_mode]
}

# north edge and configuration bus
set core_inputs [get_ports {lane_rst_n lane_rehunt lane_fast_hunt lane_tx_data* lane_tx_valid lane_tx_lpi lane_tx_refresh cfg_req cfg_write cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {lane_rx_data* lane_rx_valid lane_rx_marker lane_rx_type* lane_rx_count* lane_rx_locked lane_tx_ready lane_tx_start lane_tx_own lane_tx_quiet cfg_ack cfg_rdata*}]
set_input_delay {*}$core_edge -max $tester_budget $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $tester_budget $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# the gate enables come from the top's always-on flops in shift as in functional mode, so they keep
# their functional budget (35% of the core period), which stays inside the crossing bound of one
# lane period
set gate_budget 330
set_input_delay {*}$core_edge -max $gate_budget [get_ports {gate_rx_enable gate_tx_enable}]
set_input_delay {*}$core_edge -min 0 [get_ports {gate_rx_enable gate_tx_enable}]

# scan chains 0 to 4 rx, 5 tx, 6 to 11 core
foreach {clock chains} {rx {0 1 2 3 4} tx {5} core {6 7 8 9 10 11}} {
  set edge [set ${clock}_edge]
  foreach chain $chains {
    set_input_delay {*}$edge -max $tester_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max $tester_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

source [file join [file dirname [info script]] crossings.sdc]
