# planted fault: one bit of the receive write pointer cut by a false path, which outranks its bound
set_false_path -to [get_pins {u_rx_fifo/g_write_sync[2].u_sync/stage1*/D}]
