# Lane partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 1.20471

# functional clocks
[[timing.clock]]
name = ["core"]
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028235]

[[timing.clock]]
name = ["rx", "tx"]
modes = ["func"]
period_ns = 1.20471
uncertainty_ns = [0.008, 0.036141]

# scan shift: every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline at RTL freeze: the partition's cells at its 58% start, 1:2.5
[[goal]]
figure = "die_area_um2"
max = 8700.0
