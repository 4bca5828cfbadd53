module adc_capture_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        adc_clk,
    input  wire [11:0] adc_data,
    input  wire        adc_frame,
    input  wire        adc_reset,
    input  wire        pop,
    output wire [11:0] head_data,
    output wire        head_frame,
    output wire [5:0]  count,
    output wire        overflow
);

    // both resets as fsi_core makes them with test_mode low
    wire rst_n_core;
    wire rst_n_adc;

    reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_n_sync (rst_n_core)
    );

    reset_sync u_adc_reset_sync (
        .clk        (adc_clk),
        .rst_n      (rst_n_core && !adc_reset),
        .rst_n_sync (rst_n_adc)
    );

    adc_capture u_capture (
        .adc_clk    (adc_clk),
        .adc_rst_n  (rst_n_adc),
        .adc_data   (adc_data),
        .adc_frame  (adc_frame),
        .clk        (clk),
        .rst_n      (rst_n_core),
        .scan_en    (scan_en),
        .adc_reset  (adc_reset),
        .pop        (pop),
        .head_data  (head_data),
        .head_frame (head_frame),
        .count      (count),
        .overflow   (overflow)
    );

endmodule
