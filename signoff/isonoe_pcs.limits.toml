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

# serdes pins, south edge. Each lane clock arrives at its die pin beside its data and is
# distributed inside the partition, so these budgets count from the clock at the pin.
[[timing.port]]
name = ["rx*_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = ["tx*_data*", "tx*_quiet"]
modes = ["func"]
output_ns = [0.0, 0.45]
against = "pin"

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

# scan ports of the lanes' rx and tx chains (chains 16 + 12N to 21 + 12N), on the lane clocks
# and so counted from the pin as the serdes pins are
[[timing.port]]
name = [
  "scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]", "scan_in[21]",
  "scan_in[28]", "scan_in[29]", "scan_in[30]", "scan_in[31]", "scan_in[32]", "scan_in[33]",
  "scan_in[40]", "scan_in[41]", "scan_in[42]", "scan_in[43]", "scan_in[44]", "scan_in[45]",
  "scan_in[52]", "scan_in[53]", "scan_in[54]", "scan_in[55]", "scan_in[56]", "scan_in[57]",
  "scan_in[64]", "scan_in[65]", "scan_in[66]", "scan_in[67]", "scan_in[68]", "scan_in[69]",
  "scan_in[76]", "scan_in[77]", "scan_in[78]", "scan_in[79]", "scan_in[80]", "scan_in[81]",
  "scan_in[88]", "scan_in[89]", "scan_in[90]", "scan_in[91]", "scan_in[92]", "scan_in[93]",
  "scan_in[100]", "scan_in[101]", "scan_in[102]", "scan_in[103]", "scan_in[104]", "scan_in[105]",
  "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]",
  "scan_out[28]", "scan_out[29]", "scan_out[30]", "scan_out[31]", "scan_out[32]", "scan_out[33]",
  "scan_out[40]", "scan_out[41]", "scan_out[42]", "scan_out[43]", "scan_out[44]", "scan_out[45]",
  "scan_out[52]", "scan_out[53]", "scan_out[54]", "scan_out[55]", "scan_out[56]", "scan_out[57]",
  "scan_out[64]", "scan_out[65]", "scan_out[66]", "scan_out[67]", "scan_out[68]", "scan_out[69]",
  "scan_out[76]", "scan_out[77]", "scan_out[78]", "scan_out[79]", "scan_out[80]", "scan_out[81]",
  "scan_out[88]", "scan_out[89]", "scan_out[90]", "scan_out[91]", "scan_out[92]", "scan_out[93]",
  "scan_out[100]", "scan_out[101]", "scan_out[102]", "scan_out[103]", "scan_out[104]",
  "scan_out[105]"
]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
against = "pin"

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# scan shift: ports on the lane clocks from the pin, every other port from the mean arrival
[[timing.port]]
name = ["rx*_data*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
against = "pin"

[[timing.port]]
name = ["tx*_data*", "tx*_quiet"]
modes = ["scan_shift"]
output_ns = [0.0, 3.0]
against = "pin"

[[timing.port]]
name = [
  "scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]", "scan_in[21]",
  "scan_in[28]", "scan_in[29]", "scan_in[30]", "scan_in[31]", "scan_in[32]", "scan_in[33]",
  "scan_in[40]", "scan_in[41]", "scan_in[42]", "scan_in[43]", "scan_in[44]", "scan_in[45]",
  "scan_in[52]", "scan_in[53]", "scan_in[54]", "scan_in[55]", "scan_in[56]", "scan_in[57]",
  "scan_in[64]", "scan_in[65]", "scan_in[66]", "scan_in[67]", "scan_in[68]", "scan_in[69]",
  "scan_in[76]", "scan_in[77]", "scan_in[78]", "scan_in[79]", "scan_in[80]", "scan_in[81]",
  "scan_in[88]", "scan_in[89]", "scan_in[90]", "scan_in[91]", "scan_in[92]", "scan_in[93]",
  "scan_in[100]", "scan_in[101]", "scan_in[102]", "scan_in[103]", "scan_in[104]", "scan_in[105]",
  "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]",
  "scan_out[28]", "scan_out[29]", "scan_out[30]", "scan_out[31]", "scan_out[32]", "scan_out[33]",
  "scan_out[40]", "scan_out[41]", "scan_out[42]", "scan_out[43]", "scan_out[44]", "scan_out[45]",
  "scan_out[52]", "scan_out[53]", "scan_out[54]", "scan_out[55]", "scan_out[56]", "scan_out[57]",
  "scan_out[64]", "scan_out[65]", "scan_out[66]", "scan_out[67]", "scan_out[68]", "scan_out[69]",
  "scan_out[76]", "scan_out[77]", "scan_out[78]", "scan_out[79]", "scan_out[80]", "scan_out[81]",
  "scan_out[88]", "scan_out[89]", "scan_out[90]", "scan_out[91]", "scan_out[92]", "scan_out[93]",
  "scan_out[100]", "scan_out[101]", "scan_out[102]", "scan_out[103]", "scan_out[104]",
  "scan_out[105]"
]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
against = "pin"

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
