# a core clock uncertainty 1.1 ns above the functional one, as a poor tree would need,
# which leaves the read paths short of their setup margin
set_clock_uncertainty -setup 1.3604 [get_clocks clk_core]
