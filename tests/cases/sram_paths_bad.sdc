# a core clock uncertainty 2.2 ns above the functional one, as a poor tree would need,
# which leaves the read paths of the routed layout short of their setup margin
set_clock_uncertainty -setup 2.4604 [get_clocks clk_core]
