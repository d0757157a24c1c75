# planted fault: 600 ps of setup uncertainty on core, which no core path of the design can meet
set_clock_uncertainty -setup 600 [get_clocks core]
