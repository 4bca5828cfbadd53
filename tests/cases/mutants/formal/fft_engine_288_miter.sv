`ifdef OUTPUTS_ONLY
`define SHARED(path) always @* if (first_step) assume (gold.path == mutant.path);
`else
`define SHARED(path) always @* begin if (first_step) assume (gold.path == mutant.path); assert (gold.path == mutant.path); end
`endif

module fft_engine_288_miter (
    (* gclk *) input wire step,
    input wire [31:0] macro_a_dout,
    input wire [31:0] macro_b_dout,
    input wire        clk,
    input wire        rst_n,
    input wire        scan_en,
    input wire        start,
    input wire [31:0] rec_rdata0,
    input wire [31:0] rec_rdata1,
    input wire [31:0] rec_rdata2,
    input wire [31:0] rec_rdata3,
    input wire [31:0] wb1_a_rdata,
    input wire [31:0] wb1_b_rdata,
    input wire        mag_ready,
    input wire        bist_en,
    input wire        bist_req,
    input wire        bist_we,
    input wire [8:0]  bist_addr,
    input wire        bist_wbit,
    input wire        bist_port_b
);

    wire [3:0]  rec_rd_req_gold, rec_rd_req_mutant;
    wire [8:0]  rec_rd_addr_gold, rec_rd_addr_mutant;
    wire        wb1_a_req_gold, wb1_a_req_mutant;
    wire        wb1_a_we_gold, wb1_a_we_mutant;
    wire [8:0]  wb1_a_addr_gold, wb1_a_addr_mutant;
    wire [31:0] wb1_a_wdata_gold, wb1_a_wdata_mutant;
    wire        wb1_b_req_gold, wb1_b_req_mutant;
    wire        wb1_b_we_gold, wb1_b_we_mutant;
    wire [8:0]  wb1_b_addr_gold, wb1_b_addr_mutant;
    wire [31:0] wb1_b_wdata_gold, wb1_b_wdata_mutant;
    wire        mag_valid_gold, mag_valid_mutant;
    wire [1:0]  mag_channel_gold, mag_channel_mutant;
    wire [8:0]  mag_bin_gold, mag_bin_mutant;
    wire [15:0] mag_value_gold, mag_value_mutant;

    fft_engine_wb0_unit gold (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (start),
        .rec_rdata0  (rec_rdata0),
        .rec_rdata1  (rec_rdata1),
        .rec_rdata2  (rec_rdata2),
        .rec_rdata3  (rec_rdata3),
        .wb1_a_rdata (wb1_a_rdata),
        .wb1_b_rdata (wb1_b_rdata),
        .mag_ready   (mag_ready),
        .bist_en     (bist_en),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wbit   (bist_wbit),
        .bist_port_b (bist_port_b),
        .rec_rd_req  (rec_rd_req_gold),
        .rec_rd_addr (rec_rd_addr_gold),
        .wb1_a_req   (wb1_a_req_gold),
        .wb1_a_we    (wb1_a_we_gold),
        .wb1_a_addr  (wb1_a_addr_gold),
        .wb1_a_wdata (wb1_a_wdata_gold),
        .wb1_b_req   (wb1_b_req_gold),
        .wb1_b_we    (wb1_b_we_gold),
        .wb1_b_addr  (wb1_b_addr_gold),
        .wb1_b_wdata (wb1_b_wdata_gold),
        .mag_valid   (mag_valid_gold),
        .mag_channel (mag_channel_gold),
        .mag_bin     (mag_bin_gold),
        .mag_value   (mag_value_gold)
    );

    fft_engine_wb0_unit_mutant mutant (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (start),
        .rec_rdata0  (rec_rdata0),
        .rec_rdata1  (rec_rdata1),
        .rec_rdata2  (rec_rdata2),
        .rec_rdata3  (rec_rdata3),
        .wb1_a_rdata (wb1_a_rdata),
        .wb1_b_rdata (wb1_b_rdata),
        .mag_ready   (mag_ready),
        .bist_en     (bist_en),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wbit   (bist_wbit),
        .bist_port_b (bist_port_b),
        .rec_rd_req  (rec_rd_req_mutant),
        .rec_rd_addr (rec_rd_addr_mutant),
        .wb1_a_req   (wb1_a_req_mutant),
        .wb1_a_we    (wb1_a_we_mutant),
        .wb1_a_addr  (wb1_a_addr_mutant),
        .wb1_a_wdata (wb1_a_wdata_mutant),
        .wb1_b_req   (wb1_b_req_mutant),
        .wb1_b_we    (wb1_b_we_mutant),
        .wb1_b_addr  (wb1_b_addr_mutant),
        .wb1_b_wdata (wb1_b_wdata_mutant),
        .mag_valid   (mag_valid_mutant),
        .mag_channel (mag_channel_mutant),
        .mag_bin     (mag_bin_mutant),
        .mag_value   (mag_value_mutant)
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

    reg first_step = 1'b1;

    always @(posedge step)
        first_step <= 1'b0;

    // outputs but the write data and magnitudes, which the datapath computes outside the cone
    // of write_addr_b (cone_proof_fft_engine_288)
    always @* begin
        assert (rec_rd_req_gold == rec_rd_req_mutant);
        assert (rec_rd_addr_gold == rec_rd_addr_mutant);
        assert (wb1_a_req_gold == wb1_a_req_mutant);
        assert (wb1_a_we_gold == wb1_a_we_mutant);
        assert (wb1_a_addr_gold == wb1_a_addr_mutant);
        assert (wb1_b_req_gold == wb1_b_req_mutant);
        assert (wb1_b_we_gold == wb1_b_we_mutant);
        assert (wb1_b_addr_gold == wb1_b_addr_mutant);
        assert (mag_valid_gold == mag_valid_mutant);
        assert (mag_channel_gold == mag_channel_mutant);
        assert (mag_bin_gold == mag_bin_mutant);
    end

    // pins of the work bank 0 macro: the port B address may differ only while B_MEN is low
    always @* begin
        assert (gold.u_wb0.b_men_reg == mutant.u_wb0.b_men_reg);
        if (gold.u_wb0.b_addr_reg != mutant.u_wb0.b_addr_reg)
            assert (!gold.u_wb0.b_men_reg && !mutant.u_wb0.b_men_reg);
    end

    // every other control register is shared, the macro's pins but the data among them
    `SHARED(u_core_reset_sync.u_stage1)
    `SHARED(u_core_reset_sync.u_stage2)
    `SHARED(u_fft_engine.state)
    `SHARED(u_fft_engine.channel)
    `SHARED(u_fft_engine.stage)
    `SHARED(u_fft_engine.count)
    `SHARED(u_fft_engine.issue_valid)
    `SHARED(u_fft_engine.issue_index)
    `SHARED(u_fft_engine.issue_addr_a)
    `SHARED(u_fft_engine.issue_addr_b)
    `SHARED(u_fft_engine.wait_valid)
    `SHARED(u_fft_engine.wait_index[0])
    `SHARED(u_fft_engine.wait_index[1])
    `SHARED(u_fft_engine.wait_index[2])
    `SHARED(u_fft_engine.stage_valid)
    `SHARED(u_fft_engine.index1)
    `SHARED(u_fft_engine.index2)
    `SHARED(u_fft_engine.index3)
    `SHARED(u_fft_engine.index4)
    `SHARED(u_fft_engine.write_addr_a)
    `SHARED(u_fft_engine.magnitude_valid)
    `SHARED(u_fft_engine.magnitude_bin)
    `SHARED(u_fft_engine.mag_valid)
    `SHARED(u_fft_engine.mag_bin)
    `SHARED(u_wb0.a_men_reg)
    `SHARED(u_wb0.a_wen_reg)
    `SHARED(u_wb0.a_ren_reg)
    `SHARED(u_wb0.a_addr_reg)
    `SHARED(u_wb0.b_wen_reg)
    `SHARED(u_wb0.b_ren_reg)
    `SHARED(u_wb0.bist_a_men_reg)
    `SHARED(u_wb0.bist_a_wen_reg)
    `SHARED(u_wb0.bist_a_ren_reg)
    `SHARED(u_wb0.bist_b_men_reg)
    `SHARED(u_wb0.bist_b_wen_reg)
    `SHARED(u_wb0.bist_b_ren_reg)
    `SHARED(u_wb0.bist_addr_reg)
    `SHARED(u_wb0.bist_wbit_reg)
    `SHARED(u_wb0.a_rdata_reg)
    `SHARED(u_wb0.b_rdata_reg)

`ifndef OUTPUTS_ONLY
    // write_addr_b differs only after a split pass cycle, and is seen at wb0's port B only
    // in the one cycle after the pass, while the pipeline is empty
    wire [3:0] stage = gold.u_fft_engine.stage;

    always @* begin
        assert (stage >= 4'd1 && stage <= 4'd10);
        assert (gold.u_fft_engine.state != 2'd3);
        if (gold.u_fft_engine.state == 2'd0)
            assert (stage == 4'd1);
        if (gold.u_fft_engine.write_addr_b != mutant.u_fft_engine.write_addr_b) begin
            assert (gold.u_fft_engine.write_addr_b == 9'd0 && mutant.u_fft_engine.write_addr_b == 9'd4);
            if (stage != 4'd10)
                assert (stage == 4'd1 && gold.u_fft_engine.stage_valid == 5'd0);
        end
    end
`else
    always @*
        if (first_step)
            assume (gold.u_fft_engine.write_addr_b == mutant.u_fft_engine.write_addr_b);
`endif

endmodule

// Stand-in for the macro: both copies read the same data, which the miter leaves free. This
// holds only while the two macros see the same pins, apart from an address that their MEN
// pin ignores, as the assertions above require.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [8:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output wire [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [8:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    assign A_DOUT = fft_engine_288_miter.macro_a_dout;
    assign B_DOUT = fft_engine_288_miter.macro_b_dout;

endmodule
