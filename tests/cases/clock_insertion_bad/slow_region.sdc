# planted fault: 200 fF of extra wire on the output of the first regional gate of the core trunk,
# which moves lane 0's core registers late against the rest of the die
set_load 200 [get_nets -of_objects [get_pins {u_core_trunk/g_region[0].u_regional_gate/u_gate/u_icg/GCLK}]]
