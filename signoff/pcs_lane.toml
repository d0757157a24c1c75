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

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the ports stand in the RTL with outputs tied low"
