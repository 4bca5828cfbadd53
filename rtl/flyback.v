module flyback #(
    parameter RD_LATENCY = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        process_start,
    output wire        process_done,
    input  wire        sweep_begin,
    input  wire        sweep_full_end,
    input  wire        sweep_abort,
    input  wire        gas_point_valid,
    input  wire [9:0]  gas_point_index,
    input  wire [13:0] gas_point_value,
    input  wire [15:0] sweep_number,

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
    output wire [8:0]  wb0_b_addr,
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

    output wire        spec0_req,
    output wire        spec0_we,
    output wire [8:0]  spec0_addr,
    output wire [31:0] spec0_wdata,
    output wire [31:0] spec0_wmask,
    input  wire [31:0] spec0_rdata,
    output wire        spec1_req,
    output wire        spec1_we,
    output wire [8:0]  spec1_addr,
    output wire [31:0] spec1_wdata,
    output wire [31:0] spec1_wmask,
    input  wire [31:0] spec1_rdata,

    input  wire        host_spec_req,
    input  wire [9:0]  host_spec_addr,
    output wire        host_spec_ack,
    output wire [31:0] host_spec_data,

    input  wire [9:0]  gas_win0_first,
    input  wire [9:0]  gas_win0_len,
    input  wire [9:0]  gas_win1_first,
    input  wire [9:0]  gas_win1_len,
    input  wire [8:0]  peak_first,
    input  wire [8:0]  peak_last,
    input  wire [15:0] scale,
    input  wire        freeze_req,
    output wire        frozen,
    output wire [15:0] spec_sweep,
    output wire [17:0] span,
    output wire        span_bad,
    output wire [27:0] dist0,
    output wire [27:0] dist1,
    output wire [27:0] dist2,
    output wire [27:0] dist3,
    output wire        dist_valid
);

wire mag_valid;
wire [1:0] mag_channel;
wire [8:0] mag_bin;
wire [15:0] mag_value;
wire mag_ready;
wire lines_ready;
wire line0_found;
wire [9:0] line0_index;
wire [13:0] line0_left;
wire [13:0] line0_center;
wire [13:0] line0_right;
wire line1_found;
wire [9:0] line1_index;
wire [13:0] line1_left;
wire [13:0] line1_center;
wire [13:0] line1_right;

fft_engine #(
    .RD_LATENCY (RD_LATENCY)
) u_fft_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (process_start),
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

gas_lines u_gas_lines (
    .clk             (clk),
    .rst_n           (rst_n),
    .sweep_begin     (sweep_begin),
    .sweep_full_end  (sweep_full_end),
    .sweep_abort     (sweep_abort),
    .gas_point_valid (gas_point_valid),
    .gas_point_index (gas_point_index),
    .gas_point_value (gas_point_value),
    .gas_win0_first  (gas_win0_first),
    .gas_win0_len    (gas_win0_len),
    .gas_win1_first  (gas_win1_first),
    .gas_win1_len    (gas_win1_len),
    .lines_ready     (lines_ready),
    .line0_found     (line0_found),
    .line0_index     (line0_index),
    .line0_left      (line0_left),
    .line0_center    (line0_center),
    .line0_right     (line0_right),
    .line1_found     (line1_found),
    .line1_index     (line1_index),
    .line1_left      (line1_left),
    .line1_center    (line1_center),
    .line1_right     (line1_right)
);

spectrum_peak #(
    .RD_LATENCY (RD_LATENCY)
) u_spectrum_peak (
    .clk            (clk),
    .rst_n          (rst_n),
    .process_start  (process_start),
    .sweep_number   (sweep_number),
    .mag_valid      (mag_valid),
    .mag_channel    (mag_channel),
    .mag_bin        (mag_bin),
    .mag_value      (mag_value),
    .mag_ready      (mag_ready),
    .lines_ready    (lines_ready),
    .line0_found    (line0_found),
    .line0_index    (line0_index),
    .line0_left     (line0_left),
    .line0_center   (line0_center),
    .line0_right    (line0_right),
    .line1_found    (line1_found),
    .line1_index    (line1_index),
    .line1_left     (line1_left),
    .line1_center   (line1_center),
    .line1_right    (line1_right),
    .spec0_req      (spec0_req),
    .spec0_we       (spec0_we),
    .spec0_addr     (spec0_addr),
    .spec0_wdata    (spec0_wdata),
    .spec0_wmask    (spec0_wmask),
    .spec0_rdata    (spec0_rdata),
    .spec1_req      (spec1_req),
    .spec1_we       (spec1_we),
    .spec1_addr     (spec1_addr),
    .spec1_wdata    (spec1_wdata),
    .spec1_wmask    (spec1_wmask),
    .spec1_rdata    (spec1_rdata),
    .host_spec_req  (host_spec_req),
    .host_spec_addr (host_spec_addr),
    .host_spec_ack  (host_spec_ack),
    .host_spec_data (host_spec_data),
    .peak_first     (peak_first),
    .peak_last      (peak_last),
    .scale          (scale),
    .freeze_req     (freeze_req),
    .frozen         (frozen),
    .spec_sweep     (spec_sweep),
    .span           (span),
    .span_bad       (span_bad),
    .dist0          (dist0),
    .dist1          (dist1),
    .dist2          (dist2),
    .dist3          (dist3),
    .dist_valid     (dist_valid),
    .process_done   (process_done)
);

endmodule
