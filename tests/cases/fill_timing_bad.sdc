# a core clock uncertainty 2.0 ns above the functional one, more than the
# setup slack left in func and bist with or without the fill
set_clock_uncertainty -setup 2.2604 [get_clocks clk_core]
