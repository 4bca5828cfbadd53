module fft_engine_wb0_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,

    output wire [3:0]  rec_rd_req,
    output wire [8:0]  rec_rd_addr,
    input  wire [31:0] rec_rdata0,
    input  wire [31:0] rec_rdata1,
    input  wire [31:0] rec_rdata2,
    input  wire [31:0] rec_rdata3,

    output wire        wb1_a_req,
    output wire        wb1_a_we,
    output wire [8:0]  wb1_a_addr,
    output wire [31:0] wb1_a_wdata,
    input  wire [31:0] wb1_a_rdata,
    output wire        wb1_b_req,
    output wire        wb1_b_we,
    output wire [8:0]  wb1_b_addr,
    output wire [31:0] wb1_b_wdata,
    input  wire [31:0] wb1_b_rdata,

    input  wire        mag_ready,
    output wire        mag_valid,
    output wire [1:0]  mag_channel,
    output wire [8:0]  mag_bin,
    output wire [15:0] mag_value,

    input  wire        bist_en,
    input  wire        bist_req,
    input  wire        bist_we,
    input  wire [8:0]  bist_addr,
    input  wire        bist_wbit,
    input  wire        bist_port_b
);

    // the core reset as fsi_core makes it with test_mode low
    wire rst_n_core;

    reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_n_sync (rst_n_core)
    );

    wire        wb0_a_req;
    wire        wb0_a_we;
    wire [8:0]  wb0_a_addr;
    wire [31:0] wb0_a_wdata;
    wire [31:0] wb0_a_rdata;
    wire        wb0_b_req;
    wire        wb0_b_we;
    wire [8:0]  wb0_b_addr;
    wire [31:0] wb0_b_wdata;
    wire [31:0] wb0_b_rdata;

    fft_engine #(.RD_LATENCY(3)) u_fft_engine (
        .clk         (clk),
        .rst_n       (rst_n_core),
        .scan_en     (scan_en),
        .start       (start),
        .rec_rd_req  (rec_rd_req),
        .rec_rd_addr (rec_rd_addr),
        .rec_rdata0  (rec_rdata0),
        .rec_rdata1  (rec_rdata1),
        .rec_rdata2  (rec_rdata2),
        .rec_rdata3  (rec_rdata3),
        .wb0_a_req   (wb0_a_req),
        .wb0_a_we    (wb0_a_we),
        .wb0_a_addr  (wb0_a_addr),
        .wb0_a_wdata (wb0_a_wdata),
        .wb0_a_rdata (wb0_a_rdata),
        .wb0_b_req   (wb0_b_req),
        .wb0_b_we    (wb0_b_we),
        .wb0_b_addr  (wb0_b_addr),
        .wb0_b_wdata (wb0_b_wdata),
        .wb0_b_rdata (wb0_b_rdata),
        .wb1_a_req   (wb1_a_req),
        .wb1_a_we    (wb1_a_we),
        .wb1_a_addr  (wb1_a_addr),
        .wb1_a_wdata (wb1_a_wdata),
        .wb1_a_rdata (wb1_a_rdata),
        .wb1_b_req   (wb1_b_req),
        .wb1_b_we    (wb1_b_we),
        .wb1_b_addr  (wb1_b_addr),
        .wb1_b_wdata (wb1_b_wdata),
        .wb1_b_rdata (wb1_b_rdata),
        .mag_ready   (mag_ready),
        .mag_valid   (mag_valid),
        .mag_channel (mag_channel),
        .mag_bin     (mag_bin),
        .mag_value   (mag_value)
    );

    // work bank 0 as fsi_core connects it; the macro inside is left to the miter
    sram_tp_512x32 #(.MASKED_WRITES(0)) u_wb0 (
        .clk         (clk),
        .rst_n       (rst_n_core),
        .a_req       (wb0_a_req),
        .a_we        (wb0_a_we),
        .a_addr      (wb0_a_addr),
        .a_wdata     (wb0_a_wdata),
        .a_wmask     (32'hffffffff),
        .a_rdata     (wb0_a_rdata),
        .b_req       (wb0_b_req),
        .b_we        (wb0_b_we),
        .b_addr      (wb0_b_addr),
        .b_wdata     (wb0_b_wdata),
        .b_wmask     (32'hffffffff),
        .b_rdata     (wb0_b_rdata),
        .bist_en     (bist_en),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wbit   (bist_wbit),
        .bist_port_b (bist_port_b)
    );

endmodule
