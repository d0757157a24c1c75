# planted fault: the core-to-tx write pointer bounded by the tx period, which is longer than its core source period
set_max_delay 1204.706 -ignore_clock_latency -from [get_cells u_tx_fifo/write_gray*] -to [get_pins u_tx_fifo/g_write_sync*/stage1*/D]
