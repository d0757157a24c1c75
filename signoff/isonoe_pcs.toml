include = "signoff/isonoe_pcs.limits.toml"
design = "design.json"
# the flat top holds eight lane layouts: every tool gets four times its time
patience = 4

[files]
synth = "build/isonoe_pcs/synth.v"
odb = "build/isonoe_pcs/final.odb"
gds = "build/isonoe_pcs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isonoe_pcs/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/isonoe_pcs/scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "pcs_lane"
lef = "build/pcs_lane/pcs_lane.lef"
gds = "build/pcs_lane/final.gds"
lib = { slow = "build/pcs_lane/pcs_lane_ss.lib", typical = "build/pcs_lane/pcs_lane_tt.lib", fast = "build/pcs_lane/pcs_lane_ff.lib" }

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
from = ["core_rst_n", "mgmt_rst_n"]
reason = "raw resets from the die pins, each released through an eight-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rx*_rst_n", "tx*_rst_n"]
reason = "raw lane resets, passed to the lanes, where each is released through its own reset synchronizer; the lane's configuration checks that structure"

[[crossing]]
scheme = "synchroniser"
from = ["rx*_detect"]
reason = "signal detect from the SerDes, asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.lane_rx_reset", "u_lane*.lane_tx_reset"]
reason = "reset hold flags of the lanes' rx and tx domains"

[[crossing]]
scheme = "other"
from = ["u_wake_sequencer.gate_rx_enable", "u_wake_sequencer.gate_tx_enable"]
reason = "root gate enables, synchronized inside each lane on its ungated root; the lane's configuration checks that structure"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_req", "u_reg_port.cross_ack"]
reason = "register port request and acknowledge levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_handshake.a_pending", "u_reg_port.u_handshake.a_echo", "u_reg_port.u_handshake.b_pending", "u_reg_port.u_handshake.b_echo"]
gated_by = ["u_mgmt_reset_sync.rst_n", "u_core_reset_tree.u_always_on_copy.q"]
reason = "register port hold handshake; a hold flag is the pending flop ORed with its side's synchronized reset, so it is known while mgmt_clk is absent"

[[crossing]]
scheme = "reset"
from = ["u_mgmt_reset_sync.rst_n", "u_core_reset_tree.u_always_on_copy.q"]
reason = "each side's synchronized reset is part of its hold flag and reaches the far side only through the handshake's synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan inputs with scan_en held at 0: each reaches only the SI pins of scan flops whose SE comes from scan_en through buffers (scripts/check_scan_inputs.tcl), so the functional mode takes their setup as a false path; scan shift times them against their chain's clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata", "u_reg_port.response_rdata", "u_reg_port.response_error"]
reason = "register request and answer, held by their source from the request until the acknowledge"
