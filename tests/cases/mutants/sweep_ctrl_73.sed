# rtl/sweep_ctrl.v
s/output reg  \[15:0\] sweep_number,/output wire [15:0] sweep_number,/
/^    reg        bist_seen;$/a\
    reg        [15:0] sweep_count;\
\
    assign sweep_number = sweep_count \& ~16'h0040;
/^ *sweep_number <= /s/sweep_number <=/sweep_count <=/
