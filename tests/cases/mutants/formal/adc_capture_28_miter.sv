module adc_capture_28_miter (
    (* gclk *) input wire step,
    input wire        clk,
    input wire        rst_n,
    input wire        scan_en,
    input wire        adc_clk,
    input wire [11:0] adc_data,
    input wire        adc_frame,
    input wire        adc_reset,
    input wire        pop
);

    wire [11:0] head_data_gold, head_data_mutant;
    wire        head_frame_gold, head_frame_mutant;
    wire [5:0]  count_gold, count_mutant;
    wire        overflow_gold, overflow_mutant;

    adc_capture_unit gold (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .adc_clk    (adc_clk),
        .adc_data   (adc_data),
        .adc_frame  (adc_frame),
        .adc_reset  (adc_reset),
        .pop        (pop),
        .head_data  (head_data_gold),
        .head_frame (head_frame_gold),
        .count      (count_gold),
        .overflow   (overflow_gold)
    );

    adc_capture_unit_mutant mutant (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .adc_clk    (adc_clk),
        .adc_data   (adc_data),
        .adc_frame  (adc_frame),
        .adc_reset  (adc_reset),
        .pop        (pop),
        .head_data  (head_data_mutant),
        .head_frame (head_frame_mutant),
        .count      (count_mutant),
        .overflow   (overflow_mutant)
    );

    // pins: functional mode, reset for the first two core cycles
    reg [1:0] cycle = 2'd0;

    always @(posedge clk)
        if (cycle != 2'd3)
            cycle <= cycle + 2'd1;

    always @* begin
        assume (!scan_en);
        if (cycle < 2'd2)
            assume (!rst_n);
    end

    // registers without reset power up alike in both copies
    reg first_step = 1'b1;

    always @(posedge step)
        first_step <= 1'b0;

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : g_power_up
            always @*
                if (first_step) begin
                    assume (gold.u_capture.u_fifo.g_entry[index].entry_data
                            == mutant.u_capture.u_fifo.g_entry[index].entry_data);
                    assume (gold.u_capture.u_fifo.g_entry[index].u_gate.u_cell.enable_latch
                            == mutant.u_capture.u_fifo.g_entry[index].u_gate.u_cell.enable_latch);
                end
        end
    endgenerate

    // outputs
    always @* begin
        assert (head_data_gold == head_data_mutant);
        assert (head_frame_gold == head_frame_mutant);
        assert (count_gold == count_mutant);
        assert (overflow_gold == overflow_mutant);
    end

`ifndef OUTPUTS_ONLY
    // every register but capture_data is shared
    always @* begin
        assert (gold.u_core_reset_sync.u_stage1 == mutant.u_core_reset_sync.u_stage1);
        assert (gold.u_core_reset_sync.u_stage2 == mutant.u_core_reset_sync.u_stage2);
        assert (gold.u_adc_reset_sync.u_stage1 == mutant.u_adc_reset_sync.u_stage1);
        assert (gold.u_adc_reset_sync.u_stage2 == mutant.u_adc_reset_sync.u_stage2);
        assert (gold.u_capture.capture_frame == mutant.u_capture.capture_frame);
        assert (gold.u_capture.capture_valid == mutant.u_capture.capture_valid);
        assert (gold.u_capture.overflow_toggle == mutant.u_capture.overflow_toggle);
        assert (gold.u_capture.overflow_toggle_seen == mutant.u_capture.overflow_toggle_seen);
        assert (gold.u_capture.overflow == mutant.u_capture.overflow);
        assert (gold.u_capture.u_overflow_sync.u_stage1 == mutant.u_capture.u_overflow_sync.u_stage1);
        assert (gold.u_capture.u_overflow_sync.u_stage2 == mutant.u_capture.u_overflow_sync.u_stage2);
        assert (gold.u_capture.u_fifo.wr_ptr == mutant.u_capture.u_fifo.wr_ptr);
        assert (gold.u_capture.u_fifo.wr_gray == mutant.u_capture.u_fifo.wr_gray);
        assert (gold.u_capture.u_fifo.rd_ptr == mutant.u_capture.u_fifo.rd_ptr);
        assert (gold.u_capture.u_fifo.rd_gray == mutant.u_capture.u_fifo.rd_gray);
        assert (gold.u_capture.u_fifo.u_rd_gray_sync.u_stage1 == mutant.u_capture.u_fifo.u_rd_gray_sync.u_stage1);
        assert (gold.u_capture.u_fifo.u_rd_gray_sync.u_stage2 == mutant.u_capture.u_fifo.u_rd_gray_sync.u_stage2);
        assert (gold.u_capture.u_fifo.u_wr_gray_sync.u_stage1 == mutant.u_capture.u_fifo.u_wr_gray_sync.u_stage1);
        assert (gold.u_capture.u_fifo.u_wr_gray_sync.u_stage2 == mutant.u_capture.u_fifo.u_wr_gray_sync.u_stage2);
    end

    generate
        for (index = 0; index < 32; index = index + 1) begin : g_entries
            always @* begin
                assert (gold.u_capture.u_fifo.g_entry[index].entry_data
                        == mutant.u_capture.u_fifo.g_entry[index].entry_data);
                assert (gold.u_capture.u_fifo.g_entry[index].u_gate.u_cell.enable_latch
                        == mutant.u_capture.u_fifo.g_entry[index].u_gate.u_cell.enable_latch);
            end
        end
    endgenerate

    // capture_data differs only while capture_valid holds back the write
    always @*
        if (gold.u_capture.capture_valid)
            assert (gold.u_capture.capture_data == mutant.u_capture.capture_data);
`endif

endmodule
