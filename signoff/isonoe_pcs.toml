include = "signoff/isonoe_pcs.limits.toml"
design = "design.json"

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
lib = { slow = "build/pcs_lane/pcs_lane_slow.lib", typical = "build/pcs_lane/pcs_lane_typical.lib", fast = "build/pcs_lane/pcs_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the ports stand in the RTL with outputs tied low"

[power]
workload = "test=workload"
