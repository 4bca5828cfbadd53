# rtl/adc_capture.v
74d
77d
79a\
\
    always @(posedge clk)\
        overflow <= overflow_toggle_sync != overflow_toggle_seen \&\& !adc_reset;
