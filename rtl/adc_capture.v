module adc_capture (
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire [11:0] adc_data,
    input  wire        adc_frame,

    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        adc_reset,
    input  wire        pop,
    output wire [11:0] head_data,
    output wire        head_frame,
    output wire [5:0]  count,
    output reg         overflow
);

    reg  [11:0] capture_data;
    reg         capture_frame;
    reg         capture_valid;
    wire        fifo_full;
    reg         overflow_toggle;
    wire        overflow_toggle_sync;
    reg         overflow_toggle_seen;

    // pin registers
    // capture_valid holds back the word sampled on the first edge after reset
    always @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            capture_data <= 12'd0;
            capture_frame <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            capture_data <= adc_data;
            capture_frame <= adc_frame;
            capture_valid <= 1'b1;
        end
    end

    sample_fifo #(.WIDTH(13)) u_fifo (
        .wr_clk   (adc_clk),
        .wr_rst_n (adc_rst_n),
        .wr_en    (capture_valid),
        .wr_data  ({capture_frame, capture_data}),
        .wr_full  (fifo_full),
        .rd_clk   (clk),
        .rd_rst_n (rst_n),
        .scan_en  (scan_en),
        .rd_pop   (pop),
        .rd_flush (adc_reset),
        .rd_data  ({head_frame, head_data}),
        .rd_count (count)
    );

    // overflow event
    // the toggle returns to 0 with the ADC reset, and that change is not an event
    always @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n)
            overflow_toggle <= 1'b0;
        else if (capture_valid && fifo_full)
            overflow_toggle <= ~overflow_toggle;
    end

    sync_2ff u_overflow_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (overflow_toggle),
        .q     (overflow_toggle_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_toggle_seen <= 1'b0;
            overflow <= 1'b0;
        end else begin
            overflow_toggle_seen <= overflow_toggle_sync;
            overflow <= overflow_toggle_sync != overflow_toggle_seen && !adc_reset;
        end
    end

endmodule
