module fft_engine_unit (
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

    output wire        wb0_a_req,
    output wire        wb0_a_we,
    output wire [8:0]  wb0_a_addr,
    output wire [31:0] wb0_a_wdata,
    input  wire [31:0] wb0_a_rdata,
    output wire        wb0_b_req,
    output wire        wb0_b_we,
    output wire [8:0]  wb0_b_addr_enabled,
    output wire [31:0] wb0_b_wdata,
    input  wire [31:0] wb0_b_rdata,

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
    output wire [15:0] mag_value
);

    // the core reset as fsi_core makes it with test_mode low
    wire rst_n_core;

    reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_n_sync (rst_n_core)
    );

    wire [8:0]  wb0_b_addr;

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

    // The macro reads port B's address only while MEN, the registered request, is high.
    assign wb0_b_addr_enabled = wb0_b_req ? wb0_b_addr : 9'd0;

endmodule
