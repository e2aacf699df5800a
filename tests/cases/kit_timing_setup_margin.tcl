# clk's setup uncertainty raised from 0.26 to 1.26 ns, as if its period were 1 ns shorter
set_clock_uncertainty -setup 1.26 [get_clocks clk]
