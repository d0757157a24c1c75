set core_period 941.176
set lane_period 1204.706

# Every crossing below is bounded on its data path alone and cut for hold. No clock groups are
# used, because a clock group would override these bounds and leave the crossings unchecked.

# raw resets, asserted asynchronously and released through the domain's reset synchronizer,
# bounded by one period of their own domain
set_max_delay $lane_period -ignore_clock_latency -from [get_ports {rx_rst_n tx_rst_n}]
# no hold check on the raw resets, whose synchronizers take either value
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n}]

# root gate enables from the top's always-on flops, into the synchronizers on the ungated roots,
# bounded by one lane period from the launching flop at the top
set gate_syncs [get_pins {u_clocking/u_rx_enable/stage1*/D u_clocking/u_tx_enable/stage1*/D}]
set_max_delay $lane_period -ignore_clock_latency -from [get_ports {gate_rx_enable gate_tx_enable}] -to $gate_syncs
# no hold check on the enables, whose synchronizers take either value
set_false_path -hold -from [get_ports {gate_rx_enable gate_tx_enable}] -to $gate_syncs

# gray pointers, bounded by the shorter period in both directions so that every bit has landed
# before the next one can change and the pointer never appears to step back
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_rx_fifo/write_gray*] -to [get_pins u_rx_fifo/g_write_sync*/stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_rx_fifo/read_gray*] -to [get_pins u_rx_fifo/g_read_sync*/stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_tx_fifo/write_gray*] -to [get_pins u_tx_fifo/g_write_sync*/stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_tx_fifo/read_gray*] -to [get_pins u_tx_fifo/g_read_sync*/stage1*/D]
# no hold check on the pointers, whose synchronizers take either value
set_false_path -hold -from [get_cells u_rx_fifo/write_gray*] -to [get_pins u_rx_fifo/g_write_sync*/stage1*/D]
set_false_path -hold -from [get_cells u_rx_fifo/read_gray*] -to [get_pins u_rx_fifo/g_read_sync*/stage1*/D]
set_false_path -hold -from [get_cells u_tx_fifo/write_gray*] -to [get_pins u_tx_fifo/g_write_sync*/stage1*/D]
set_false_path -hold -from [get_cells u_tx_fifo/read_gray*] -to [get_pins u_tx_fifo/g_read_sync*/stage1*/D]

# single-bit synchronizers and the crossing hold handshakes, one destination period
set core_syncs [get_pins {u_rx_core/u_locked/stage1*/D u_rx_core/u_slow_pass/stage1*/D u_rx_core/u_clock_toggle/stage1*/D u_rx_handshake/u_b_peer_*/stage1*/D u_tx_handshake/u_b_peer_*/stage1*/D u_regs/u_underflow/stage1*/D}]
set rx_syncs [get_pins {u_rehunt/stage1*/D u_fast_hunt/stage1*/D u_hunt/u_control_toggle/stage1*/D u_rx_handshake/u_a_peer_*/stage1*/D}]
set tx_syncs [get_pins {u_tx_back/u_taken/stage1*/D u_tx_handshake/u_a_peer_*/stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {rx tx}] -to $core_syncs
set_max_delay $lane_period -ignore_clock_latency -from [get_clocks core] -to $rx_syncs
set_max_delay $lane_period -ignore_clock_latency -from [get_clocks core] -to $tx_syncs
# no hold check into the synchronizers, which take either value
set_false_path -hold -from [get_clocks {rx tx}] -to $core_syncs
set_false_path -hold -from [get_clocks core] -to $rx_syncs
set_false_path -hold -from [get_clocks core] -to $tx_syncs

# qualified data, held by its source until a synchronized flag or pointer lets the far side
# take it, one destination period
set core_held [get_cells {u_rx_fifo/g_entry*stored* u_tx_back/underflow_snapshot*}]
set lane_held [get_cells {u_tx_fifo/g_entry*stored* u_regs/tolerance* u_regs/miss_limit*}]
set_max_delay $core_period -ignore_clock_latency -from $core_held -to [get_clocks core]
set_max_delay $lane_period -ignore_clock_latency -from $lane_held -to [get_clocks {rx tx}]
# no hold check on held data, which is stable when the far side takes it
set_false_path -hold -from $core_held -to [get_clocks core]
set_false_path -hold -from $lane_held -to [get_clocks {rx tx}]
