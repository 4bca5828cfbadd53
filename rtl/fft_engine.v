module fft_engine #(
    parameter RD_LATENCY = 3
) (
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

    input  wire        mag_ready,
    output reg         mag_valid,
    output wire [1:0]  mag_channel,
    output reg  [8:0]  mag_bin,
    output reg  [15:0] mag_value
);

localparam [1:0] IDLE = 2'd0;
localparam [1:0] RUN = 2'd1;
localparam [1:0] DRAIN = 2'd2;

localparam [3:0] FIRST_STAGE = 4'd1;
localparam [3:0] SPLIT = 4'd10;

function [8:0] bit_reverse;
    input [8:0] value;
    integer i;
    begin
        for (i = 0; i < 9; i = i + 1)
            bit_reverse[i] = value[8 - i];
    end
endfunction

// lower address of butterfly n in stage s, with a zero inserted at bit s-1
function [8:0] pair_low;
    input [7:0] n;
    input [3:0] s;
    reg [8:0] mask;
    begin
        mask = (9'd1 << (s - 4'd1)) - 9'd1;
        pair_low = ({1'b0, n} & mask) | (({1'b0, n} & ~mask) << 1);
    end
endfunction

// twiddle of butterfly n in stage s as an index k of W(k, 1024)
function [8:0] stage_twiddle;
    input [7:0] n;
    input [3:0] s;
    reg [8:0] mask;
    begin
        mask = (9'd1 << (s - 4'd1)) - 9'd1;
        stage_twiddle = ({1'b0, n} & mask) << (4'd10 - s);
    end
endfunction

// pass sequencing
reg [1:0] state;
reg [1:0] channel;
reg [3:0] stage;
reg [8:0] count;

wire first_stage = (stage == FIRST_STAGE);
wire split_pass = (stage == SPLIT);
wire issue = (state == RUN) && (!split_pass || mag_ready);
wire [8:0] last_count = (first_stage || split_pass) ? 9'd511 : 9'd255;
wire last_issue = issue && (count == last_count);
wire pipe_empty;

wire busy = (state != IDLE);
assign mag_channel = channel;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= IDLE;
        channel <= 2'd0;
        stage <= FIRST_STAGE;
        count <= 9'd0;
    end else begin
        case (state)
        IDLE: begin
            if (start) begin
                state <= RUN;
                channel <= 2'd0;
                stage <= FIRST_STAGE;
                count <= 9'd0;
            end
        end
        RUN: begin
            if (issue)
                count <= count + 9'd1;
            if (last_issue)
                state <= DRAIN;
        end
        default: begin
            // the next pass reads what this one wrote, so it waits for the last write
            if (pipe_empty) begin
                count <= 9'd0;
                if (!split_pass) begin
                    stage <= stage + 4'd1;
                    state <= RUN;
                end else if (channel != 2'd3) begin
                    channel <= channel + 2'd1;
                    stage <= FIRST_STAGE;
                    state <= RUN;
                end else begin
                    stage <= FIRST_STAGE;
                    state <= IDLE;
                end
            end
        end
        endcase
    end
end

// read addresses
wire [7:0] butterfly = count[7:0];
wire [8:0] half_span = 9'd1 << (stage - 4'd1);
wire [8:0] low_address = pair_low(butterfly, stage);
reg [8:0] next_addr_a;
reg [8:0] next_addr_b;

always @(*) begin
    if (first_stage) begin
        next_addr_a = bit_reverse(count);
        next_addr_b = 9'd0;
    end else if (split_pass) begin
        next_addr_a = count;
        next_addr_b = 9'd0 - count;
    end else begin
        next_addr_a = low_address;
        next_addr_b = low_address | half_span;
    end
end

reg issue_valid;
reg [8:0] issue_index;
reg [8:0] issue_addr_a;
reg [8:0] issue_addr_b;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        issue_valid <= 1'b0;
        issue_index <= 9'd0;
        issue_addr_a <= 9'd0;
        issue_addr_b <= 9'd0;
    end else begin
        issue_valid <= issue;
        if (issue) begin
            issue_index <= count;
            issue_addr_a <= next_addr_a;
            issue_addr_b <= next_addr_b;
        end
    end
end

// wait for read data
reg [RD_LATENCY-1:0] wait_valid;
reg [8:0] wait_index [0:RD_LATENCY-1];
integer w;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        wait_valid <= {RD_LATENCY{1'b0}};
        for (w = 0; w < RD_LATENCY; w = w + 1)
            wait_index[w] <= 9'd0;
    end else begin
        wait_valid[0] <= issue_valid;
        wait_index[0] <= issue_index;
        for (w = 1; w < RD_LATENCY; w = w + 1) begin
            wait_valid[w] <= wait_valid[w - 1];
            wait_index[w] <= wait_index[w - 1];
        end
    end
end

wire arrive = wait_valid[RD_LATENCY - 1];
wire [8:0] arrive_index = wait_index[RD_LATENCY - 1];
wire arrive_first_word = arrive && first_stage && !arrive_index[0];
wire arrive_pair = arrive && !arrive_first_word;

reg [31:0] record_word;

always @(*) begin
    case (channel)
    2'd0: record_word = rec_rdata0;
    2'd1: record_word = rec_rdata1;
    2'd2: record_word = rec_rdata2;
    default: record_word = rec_rdata3;
    endcase
end

// stages 2, 4, 6 and 8 and the split pass read wb0, stages 3, 5, 7 and 9 read wb1
wire read_wb1 = stage[0] && !first_stage;
wire [31:0] source_a = read_wb1 ? wb1_a_rdata : wb0_a_rdata;
wire [31:0] source_b = read_wb1 ? wb1_b_rdata : wb0_b_rdata;

reg [8:0] twiddle_index;

always @(*) begin
    if (first_stage)
        twiddle_index = 9'd0;
    else if (split_pass)
        twiddle_index = arrive_index;
    else
        twiddle_index = stage_twiddle(arrive_index[7:0], stage);
end

wire [7:0] rom_index = twiddle_index[8] ? (8'd0 - twiddle_index[7:0]) : twiddle_index[7:0];
wire [29:0] rom_value;

twiddle_rom u_twiddle_rom (
    .index (rom_index),
    .value (rom_value)
);

// datapath registers run on the gated clock and need no reset
wire gclk;

clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
);

// pipeline control
reg [5:1] stage_valid;
reg [8:0] index1;
reg [8:0] index2;
reg [8:0] index3;
reg [8:0] index4;
reg [8:0] write_addr_a;
reg [8:0] write_addr_b;
reg magnitude_valid;
reg [8:0] magnitude_bin;

assign pipe_empty = !issue_valid && !(|wait_valid) && !(|stage_valid) && !magnitude_valid && !mag_valid;

wire write_valid = stage_valid[5] && !split_pass;
wire split_valid = stage_valid[5] && split_pass;
wire [8:0] write_low = pair_low(index4[7:0], stage);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage_valid <= 5'd0;
        index1 <= 9'd0;
        index2 <= 9'd0;
        index3 <= 9'd0;
        index4 <= 9'd0;
        write_addr_a <= 9'd0;
        write_addr_b <= 9'd0;
        magnitude_valid <= 1'b0;
        magnitude_bin <= 9'd0;
        mag_valid <= 1'b0;
        mag_bin <= 9'd0;
    end else begin
        stage_valid <= {stage_valid[4:1], arrive_pair};
        index1 <= first_stage ? {1'b0, arrive_index[8:1]} : arrive_index;
        index2 <= index1;
        index3 <= index2;
        index4 <= index3;
        if (split_pass) begin
            write_addr_a <= index4;
            write_addr_b <= 9'd0;
        end else begin
            write_addr_a <= write_low;
            write_addr_b <= write_low | half_span;
        end
        magnitude_valid <= split_valid;
        magnitude_bin <= write_addr_a;
        mag_valid <= magnitude_valid;
        mag_bin <= magnitude_bin;
    end
end


// operand fetch and twiddle lookup
reg [31:0] first_word;
reg [31:0] word_a1;
reg [31:0] word_b1;
reg [29:0] twiddle1;
reg twiddle_negate1;
reg twiddle_quarter1;

always @(posedge gclk) begin
    if (arrive_first_word)
        first_word <= record_word;
    word_a1 <= first_stage ? first_word : source_a;
    word_b1 <= first_stage ? record_word : source_b;
    twiddle1 <= rom_value;
    twiddle_negate1 <= twiddle_index[8];
    twiddle_quarter1 <= (twiddle_index == 9'd256);
end

// butterfly operands, or the even and odd parts for the split pass
wire signed [16:0] a_real = {{1{word_a1[15]}}, word_a1[15:0]};
wire signed [16:0] a_imag = {{1{word_a1[31]}}, word_a1[31:16]};
wire signed [16:0] b_real = {{1{word_b1[15]}}, word_b1[15:0]};
wire signed [16:0] b_imag = {{1{word_b1[31]}}, word_b1[31:16]};
wire signed [15:0] cosine = {1'b0, twiddle1[29:15]};
wire signed [15:0] sine = {1'b0, twiddle1[14:0]};

reg signed [16:0] x_real2;
reg signed [16:0] x_imag2;
reg signed [16:0] y_real2;
reg signed [16:0] y_imag2;
reg signed [15:0] w_real2;
reg signed [15:0] w_imag2;

always @(posedge gclk) begin
    if (split_pass) begin
        x_real2 <= a_real - b_real;
        x_imag2 <= a_imag + b_imag;
        y_real2 <= a_real + b_real;
        y_imag2 <= a_imag - b_imag;
    end else begin
        x_real2 <= b_real;
        x_imag2 <= b_imag;
        y_real2 <= a_real;
        y_imag2 <= a_imag;
    end
    if (twiddle_quarter1)
        w_real2 <= 16'sd0;
    else if (twiddle_negate1)
        w_real2 <= -cosine;
    else
        w_real2 <= cosine;
    w_imag2 <= twiddle_quarter1 ? -16'sd16384 : -sine;
end

// partial products on 8-bit slices of x
wire signed [8:0] x_real_high = x_real2[16:8];
wire signed [8:0] x_real_low = {1'b0, x_real2[7:0]};
wire signed [8:0] x_imag_high = x_imag2[16:8];
wire signed [8:0] x_imag_low = {1'b0, x_imag2[7:0]};

reg signed [24:0] rr_high3;
reg signed [24:0] rr_low3;
reg signed [24:0] ii_high3;
reg signed [24:0] ii_low3;
reg signed [24:0] ri_high3;
reg signed [24:0] ri_low3;
reg signed [24:0] ir_high3;
reg signed [24:0] ir_low3;
reg signed [16:0] y_real3;
reg signed [16:0] y_imag3;

always @(posedge gclk) begin
    rr_high3 <= x_real_high * w_real2;
    rr_low3 <= x_real_low * w_real2;
    ii_high3 <= x_imag_high * w_imag2;
    ii_low3 <= x_imag_low * w_imag2;
    ri_high3 <= x_real_high * w_imag2;
    ri_low3 <= x_real_low * w_imag2;
    ir_high3 <= x_imag_high * w_real2;
    ir_low3 <= x_imag_low * w_real2;
    y_real3 <= y_real2;
    y_imag3 <= y_imag2;
end

// complex product, exact sums before the shift
wire signed [33:0] rr_high = {{9{rr_high3[24]}}, rr_high3};
wire signed [33:0] rr_low = {{9{rr_low3[24]}}, rr_low3};
wire signed [33:0] ii_high = {{9{ii_high3[24]}}, ii_high3};
wire signed [33:0] ii_low = {{9{ii_low3[24]}}, ii_low3};
wire signed [33:0] ri_high = {{9{ri_high3[24]}}, ri_high3};
wire signed [33:0] ri_low = {{9{ri_low3[24]}}, ri_low3};
wire signed [33:0] ir_high = {{9{ir_high3[24]}}, ir_high3};
wire signed [33:0] ir_low = {{9{ir_low3[24]}}, ir_low3};
// the low 14 bits only carry into the shifted product
/* verilator lint_off UNUSEDSIGNAL */
wire signed [33:0] product_real = (rr_high <<< 8) + rr_low - (ii_high <<< 8) - ii_low;
wire signed [33:0] product_imag = (ri_high <<< 8) + ri_low + (ir_high <<< 8) + ir_low;
/* verilator lint_on UNUSEDSIGNAL */

reg signed [19:0] t_real4;
reg signed [19:0] t_imag4;
reg signed [16:0] y_real4;
reg signed [16:0] y_imag4;

always @(posedge gclk) begin
    t_real4 <= product_real[33:14];
    t_imag4 <= product_imag[33:14];
    y_real4 <= y_real3;
    y_imag4 <= y_imag3;
end

// butterfly outputs, or Xr and Xi of the split pass
wire signed [20:0] y_real = {{4{y_real4[16]}}, y_real4};
wire signed [20:0] y_imag = {{4{y_imag4[16]}}, y_imag4};
wire signed [20:0] t_real = {t_real4[19], t_real4};
wire signed [20:0] t_imag = {t_imag4[19], t_imag4};
// bit 0 is the halving of every stage, and butterfly results keep 16 bits
/* verilator lint_off UNUSEDSIGNAL */
wire signed [20:0] sum0 = y_real + (split_pass ? t_imag : t_real);
wire signed [20:0] sum1 = y_imag + t_imag;
wire signed [20:0] sum2 = y_real - t_real;
wire signed [20:0] sum3 = y_imag - (split_pass ? t_real : t_imag);

reg signed [19:0] result0;
reg signed [19:0] result1;
reg signed [19:0] result2;
reg signed [19:0] result3;
/* verilator lint_on UNUSEDSIGNAL */

always @(posedge gclk) begin
    result0 <= sum0[20:1];
    result1 <= sum1[20:1];
    result2 <= sum2[20:1];
    result3 <= sum3[20:1];
end

// magnitude
reg [19:0] magnitude_real;
reg [19:0] magnitude_imag;

always @(posedge gclk) begin
    magnitude_real <= result0[19] ? 20'd0 - result0 : result0;
    magnitude_imag <= result3[19] ? 20'd0 - result3 : result3;
end

wire real_larger = (magnitude_real > magnitude_imag);
wire [19:0] larger = real_larger ? magnitude_real : magnitude_imag;
wire [19:0] smaller = real_larger ? magnitude_imag : magnitude_real;
wire [20:0] magnitude_sum = {1'b0, larger} + {1'b0, smaller >> 2} + {1'b0, smaller >> 3};

always @(posedge gclk) begin
    mag_value <= (magnitude_sum > 21'd65535) ? 16'hFFFF : magnitude_sum[15:0];
end

// memory ports, a bank is never read and written in the same pass
wire write_wb0 = stage[0];
wire write_wb1 = !stage[0] && !split_pass;
wire read_wb0 = !stage[0];
wire [31:0] write_data_a = {result1[15:0], result0[15:0]};
wire [31:0] write_data_b = {result3[15:0], result2[15:0]};

assign rec_rd_req = (issue_valid && first_stage) ? (4'd1 << channel) : 4'd0;
assign rec_rd_addr = issue_addr_a;

assign wb0_a_req = write_wb0 ? write_valid : (read_wb0 && issue_valid);
assign wb0_a_we = write_wb0 && write_valid;
assign wb0_a_addr = write_wb0 ? write_addr_a : issue_addr_a;
assign wb0_a_wdata = write_data_a;
assign wb0_b_req = write_wb0 ? write_valid : (read_wb0 && issue_valid);
assign wb0_b_we = write_wb0 && write_valid;
assign wb0_b_addr = write_wb0 ? write_addr_b : issue_addr_b;
assign wb0_b_wdata = write_data_b;

assign wb1_a_req = write_wb1 ? write_valid : (read_wb1 && issue_valid);
assign wb1_a_we = write_wb1 && write_valid;
assign wb1_a_addr = write_wb1 ? write_addr_a : issue_addr_a;
assign wb1_a_wdata = write_data_a;
assign wb1_b_req = write_wb1 ? write_valid : (read_wb1 && issue_valid);
assign wb1_b_we = write_wb1 && write_valid;
assign wb1_b_addr = write_wb1 ? write_addr_b : issue_addr_b;
assign wb1_b_wdata = write_data_b;

endmodule
