# Isonoe-PCS top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 10.0

# functional clocks
[[timing.clock]]
name = ["core"]
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028235]

[[timing.clock]]
name = ["rx*"]
modes = ["func"]
period_ns = 1.20471
uncertainty_ns = [0.008, 0.036141]

[[timing.clock]]
name = ["tx*"]
modes = ["func"]
period_ns = 1.20471
uncertainty_ns = [0.008, 0.036141]

[[timing.clock]]
name = ["mgmt"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift: every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# serdes pins, south edge
[[timing.port]]
name = ["rx*_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["tx*_data*", "tx*_quiet"]
modes = ["func"]
output_ns = [0.0, 0.45]

# fec and mac neighbor, north edge
[[timing.port]]
name = ["fec_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# register port, west edge
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_rx_gbps"
min = 849.0

[[goal]]
figure = "bench_tx_gbps"
min = 849.0

[[goal]]
figure = "bench_max_wake_ns"
max = 2000.0

# outline at RTL freeze: eight partitions of 8,637 um2 (58% start), sixteen SRAMs of 8.36 x 33.6 um
# with 2 um halos, the top's own 4,100 um2 of cells at its 52% start, and the core margin
[[goal]]
figure = "die_area_um2"
max = 85000.0
