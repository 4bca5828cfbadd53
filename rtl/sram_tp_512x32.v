module sram_tp_512x32 #(
    parameter MASKED_WRITES = 1
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        a_req,
    input  wire        a_we,
    input  wire [8:0]  a_addr,
    input  wire [31:0] a_wdata,
    input  wire [31:0] a_wmask,
    output wire [31:0] a_rdata,

    input  wire        b_req,
    input  wire        b_we,
    input  wire [8:0]  b_addr,
    input  wire [31:0] b_wdata,
    input  wire [31:0] b_wmask,
    output wire [31:0] b_rdata,

    input  wire        bist_en,
    input  wire        bist_req,
    input  wire        bist_we,
    input  wire [8:0]  bist_addr,
    input  wire        bist_wbit,
    input  wire        bist_port_b
);

    // port a request registers
    reg        a_men_reg;
    reg        a_wen_reg;
    reg        a_ren_reg;
    reg [8:0]  a_addr_reg;
    reg [31:0] a_wdata_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_men_reg <= 1'b0;
            a_wen_reg <= 1'b0;
            a_ren_reg <= 1'b0;
            a_addr_reg <= 9'd0;
            a_wdata_reg <= 32'd0;
        end else begin
            a_men_reg <= a_req;
            a_wen_reg <= a_req & a_we;
            a_ren_reg <= a_req & ~a_we;
            a_addr_reg <= a_addr;
            a_wdata_reg <= a_wdata;
        end
    end

    // port b request registers
    reg        b_men_reg;
    reg        b_wen_reg;
    reg        b_ren_reg;
    reg [8:0]  b_addr_reg;
    reg [31:0] b_wdata_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_men_reg <= 1'b0;
            b_wen_reg <= 1'b0;
            b_ren_reg <= 1'b0;
            b_addr_reg <= 9'd0;
            b_wdata_reg <= 32'd0;
        end else begin
            b_men_reg <= b_req;
            b_wen_reg <= b_req & b_we;
            b_ren_reg <= b_req & ~b_we;
            b_addr_reg <= b_addr;
            b_wdata_reg <= b_wdata;
        end
    end

    // users that only write whole words tie the mask pins high instead,
    // which saves the registers and their hold repair
    wire [31:0] a_macro_mask;
    wire [31:0] b_macro_mask;

    generate
        if (MASKED_WRITES != 0) begin : g_mask
            reg [31:0] a_wmask_reg;
            reg [31:0] b_wmask_reg;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    a_wmask_reg <= 32'd0;
                    b_wmask_reg <= 32'd0;
                end else begin
                    a_wmask_reg <= a_wmask;
                    b_wmask_reg <= b_wmask;
                end
            end

            assign a_macro_mask = a_wmask_reg;
            assign b_macro_mask = b_wmask_reg;
        end else begin : g_no_mask
            assign a_macro_mask = 32'hffff_ffff;
            assign b_macro_mask = 32'hffff_ffff;
        end
    endgenerate

    // local bist stage; both ports share its address and data, and only
    // the selected port gets the enables
    reg       bist_a_men_reg;
    reg       bist_a_wen_reg;
    reg       bist_a_ren_reg;
    reg       bist_b_men_reg;
    reg       bist_b_wen_reg;
    reg       bist_b_ren_reg;
    reg [8:0] bist_addr_reg;
    reg       bist_wbit_reg;

    wire bist_a_req = bist_req & ~bist_port_b;
    wire bist_b_req = bist_req & bist_port_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_a_men_reg <= 1'b0;
            bist_a_wen_reg <= 1'b0;
            bist_a_ren_reg <= 1'b0;
            bist_b_men_reg <= 1'b0;
            bist_b_wen_reg <= 1'b0;
            bist_b_ren_reg <= 1'b0;
            bist_addr_reg <= 9'd0;
            bist_wbit_reg <= 1'b0;
        end else begin
            bist_a_men_reg <= bist_a_req;
            bist_a_wen_reg <= bist_a_req & bist_we;
            bist_a_ren_reg <= bist_a_req & ~bist_we;
            bist_b_men_reg <= bist_b_req;
            bist_b_wen_reg <= bist_b_req & bist_we;
            bist_b_ren_reg <= bist_b_req & ~bist_we;
            bist_addr_reg <= bist_addr;
            bist_wbit_reg <= bist_wbit;
        end
    end

    // macro
    wire [31:0] macro_a_dout;
    wire [31:0] macro_b_dout;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men_reg),
        .A_WEN       (a_wen_reg),
        .A_REN       (a_ren_reg),
        .A_ADDR      (a_addr_reg),
        .A_DIN       (a_wdata_reg),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_a_dout),
        .A_BM        (a_macro_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_a_men_reg),
        .A_BIST_WEN  (bist_a_wen_reg),
        .A_BIST_REN  (bist_a_ren_reg),
        .A_BIST_ADDR (bist_addr_reg),
        .A_BIST_DIN  ({32{bist_wbit_reg}}),
        .A_BIST_BM   (32'hffff_ffff),
        .B_CLK       (clk),
        .B_MEN       (b_men_reg),
        .B_WEN       (b_wen_reg),
        .B_REN       (b_ren_reg),
        .B_ADDR      (b_addr_reg),
        .B_DIN       (b_wdata_reg),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_b_dout),
        .B_BM        (b_macro_mask),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_b_men_reg),
        .B_BIST_WEN  (bist_b_wen_reg),
        .B_BIST_REN  (bist_b_ren_reg),
        .B_BIST_ADDR (bist_addr_reg),
        .B_BIST_DIN  ({32{bist_wbit_reg}}),
        .B_BIST_BM   (32'hffff_ffff)
    );

    // read data capture
    reg [31:0] a_rdata_reg;
    reg [31:0] b_rdata_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_rdata_reg <= 32'd0;
            b_rdata_reg <= 32'd0;
        end else begin
            a_rdata_reg <= macro_a_dout;
            b_rdata_reg <= macro_b_dout;
        end
    end

    assign a_rdata = a_rdata_reg;
    assign b_rdata = b_rdata_reg;

endmodule
