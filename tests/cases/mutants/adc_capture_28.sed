# rtl/adc_capture.v
30d
34d
38a\
\
    always @(posedge adc_clk)\
        capture_data <= adc_data;
