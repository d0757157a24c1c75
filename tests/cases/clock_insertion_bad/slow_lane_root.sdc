# planted fault: 200 fF of extra wire on the output of the lane's rx root gate, which slows every rx
# register's clock past the insertion limit
set_load 200 [get_nets -of_objects [get_pins u_clocking/u_rx_gate/u_icg/GCLK]]
