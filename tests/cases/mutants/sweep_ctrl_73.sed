# rtl/sweep_ctrl.v
30s/output reg  \[15:0\] sweep_number,/output wire [15:0] sweep_number,/
58a\
    reg        [15:0] sweep_count;\
\
    assign sweep_number = sweep_count & ~16'h0040;
78s/sweep_number <=/sweep_count <=/
90s/sweep_number <=/sweep_count <=/
