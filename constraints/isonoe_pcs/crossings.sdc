set core_period 941.176
set lane_period 1204.706
set mgmt_period 10000

# in scan shift every clock runs at the tester's period, which then bounds each crossing as its
# destination period
if {[info exists shift_period]} {
  set core_period $shift_period
  set lane_period $shift_period
}

# Every crossing below is bounded on its data path alone and cut for hold. No clock groups are
# used, because a clock group would override these bounds and leave the crossings unchecked.

# raw resets, asserted asynchronously and released through the domain's reset synchronizer,
# here or inside the lanes, bounded by one period of their own domain
set lane_resets [get_ports {rx*_rst_n tx*_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $mgmt_period -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_max_delay $lane_period -ignore_clock_latency -from $lane_resets
# no hold check on the raw resets, whose synchronizers take either value
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]
set_false_path -hold -from $lane_resets

# the lane views check each raw reset against its own lane clock, so the ports get a zero input
# delay on that clock to give the check a clocked arrival; the bound above still sets the limit
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay 0 -clock rx$lane [get_ports rx${lane}_rst_n]
  set_input_delay 0 -clock tx$lane [get_ports tx${lane}_rst_n]
}

# signal detect from the serdes, asynchronous, into the wake sequencer's synchronizers
set detect_syncs [get_pins u_wake_sequencer/g_sync*u_detect/stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rx*_detect] -to $detect_syncs
# no hold check on detect, whose synchronizers take either value
set_false_path -hold -from [get_ports rx*_detect] -to $detect_syncs
set_input_delay 0 -clock core [get_ports rx*_detect]

# lane reset hold flags, launched in the lane clocks, into the wake sequencer's synchronizers
set hold_syncs [get_pins {u_wake_sequencer/g_sync*u_rx_reset/stage1*/D u_wake_sequencer/g_sync*u_tx_reset/stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {rx* tx*}] -to $hold_syncs
# no hold check on the hold flags, whose synchronizers take either value
set_false_path -hold -from [get_clocks {rx* tx*}] -to $hold_syncs

# root gate enables from the always-on flops, synchronized inside each lane on its ungated root,
# bounded by one lane period to the lane's pin
set gate_pins [get_pins {u_lane*/gate_rx_enable u_lane*/gate_tx_enable}]
set_max_delay $lane_period -ignore_clock_latency -from [get_clocks core] -to $gate_pins
# no hold check on the enables, whose synchronizers take either value
set_false_path -hold -from [get_clocks core] -to $gate_pins

# register port request and acknowledge, the core hold flag and the crossing hold handshake,
# one destination period
set core_syncs [get_pins {u_reg_port/u_req_sync/stage1*/D u_reg_port/u_handshake/u_b_peer_*/stage1*/D}]
set mgmt_syncs [get_pins {u_reg_port/u_ack_sync/stage1*/D u_reg_port/u_core_hold_sync/stage1*/D u_reg_port/u_handshake/u_a_peer_*/stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mgmt] -to $core_syncs
set_max_delay $mgmt_period -ignore_clock_latency -from [get_clocks core] -to $mgmt_syncs
# no hold check into the synchronizers, which take either value
set_false_path -hold -from [get_clocks mgmt] -to $core_syncs
set_false_path -hold -from [get_clocks core] -to $mgmt_syncs

# register port request and answer, held by their source from the request until the
# acknowledge, one destination period
set request [get_cells {u_reg_port/request_write* u_reg_port/request_addr* u_reg_port/request_wdata*}]
set answer [get_cells {u_reg_port/response_rdata* u_reg_port/response_error*}]
set_max_delay $core_period -ignore_clock_latency -from $request -to [get_clocks core]
set_max_delay $mgmt_period -ignore_clock_latency -from $answer -to [get_clocks mgmt]
# no hold check on held data, which is stable when the far side takes it
set_false_path -hold -from $request -to [get_clocks core]
set_false_path -hold -from $answer -to [get_clocks mgmt]
