# rtl/adc_capture.v
32s/capture_valid <= 1.b0;/capture_valid <= 1'b1;/
30d
34d
38a\
\
    always @(posedge adc_clk)\
        capture_data <= adc_data;
