include = "signoff/pcs_lane.limits.toml"
design = "designs/pcs_lane.json"

[files]
synth = "build/pcs_lane/synth.v"
odb = "build/pcs_lane/final.odb"
gds = "build/pcs_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcs_lane/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pcs_lane/scan_shift.sdc"]

# serdes pins: the die's 0.45 ns and the short top-level wire from the die pin
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.0, 0.48]
against = "pin"

[[timing.port]]
name = ["tx_data*", "tx_quiet"]
modes = ["func"]
output_ns = [0.0, 0.48]

# north edge, configuration bus, gate enables and reset hold flags
[[timing.port]]
name = ["lane_*", "cfg_*", "gate_*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# gate enables in shift still come from the top's always-on flops, not from the tester
[[timing.port]]
name = ["gate_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "the configuration bus carries 32-bit words to every lane; LANE_CONTROL keeps bits 2 to 0 and 6 to 4, and the other bits of a write are ignored, as the register map states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the ports stand in the RTL with outputs tied low"

[power]
workload = "test=workload"
from_ns = "load_from_ns"
to_ns = "load_to_ns"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "tx_rst_n"]
reason = "raw resets from the die pins, each released through an eight-stage reset synchronizer on its ungated root"

[[crossing]]
scheme = "synchroniser"
from = ["gate_rx_enable", "gate_tx_enable"]
reason = "root gate enables from the top's always-on flops, synchronized on the ungated root"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray", "u_tx_fifo.write_gray", "u_tx_fifo.read_gray"]
reason = "Gray pointers of the receive and transmit FIFOs, one synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_hunt.locked", "u_hunt.slow_pass", "u_rx_core.rehunt", "u_rx_core.fast_hunt", "u_clocking.rx_clock_toggle", "u_regs.control_toggle", "u_regs.underflow_taken", "u_tx_back.underflow_toggle"]
reason = "lock and pass flags, the rehunt and fast-hunt levels, the rx root's toggle that the core side's clock watchdog counts, and the toggles that qualify the lane control and the underflow count"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_handshake.a_pending", "u_rx_handshake.a_echo", "u_rx_handshake.b_pending", "u_rx_handshake.b_echo", "u_tx_handshake.a_pending", "u_tx_handshake.a_echo", "u_tx_handshake.b_pending", "u_tx_handshake.b_echo"]
gated_by = ["u_clocking.core_rst_n", "u_clocking.u_rx_reset.rst_n", "u_clocking.u_tx_reset.rst_n"]
reason = "crossing hold handshakes; a hold flag is the pending flop ORed with its side's synchronized reset, so it is known while that side's clock is absent"

[[crossing]]
scheme = "reset"
from = ["u_clocking.core_rst_n", "u_clocking.u_rx_reset.rst_n", "u_clocking.u_tx_reset.rst_n"]
reason = "each side's synchronized reset is part of its hold flag and reaches the far side only through the handshake's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry*stored", "u_tx_fifo.g_entry*stored"]
reason = "FIFO words, a marker's lock offset among them, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.tolerance", "u_regs.miss_limit", "u_tx_back.underflow_snapshot"]
reason = "lane control and underflow count, held by their source and taken when the synchronized toggle changes"
