# planted fault: rx and core made asynchronous groups, which removes the receive FIFO's bounds
set_clock_groups -asynchronous -group [get_clocks rx] -group [get_clocks core]
