module sram_sp_512x32 #(
    parameter MASKED_WRITES = 1
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        req,
    input  wire        we,
    input  wire [8:0]  addr,
    input  wire [31:0] wdata,
    input  wire [31:0] wmask,
    output wire [31:0] rdata,

    input  wire        bist_en,
    input  wire        bist_req,
    input  wire        bist_we,
    input  wire [8:0]  bist_addr,
    input  wire        bist_wbit
);

    // request registers, straight onto the macro pins
    reg        men_reg;
    reg        wen_reg;
    reg        ren_reg;
    reg [8:0]  addr_reg;
    reg [31:0] wdata_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_reg <= 1'b0;
            wen_reg <= 1'b0;
            ren_reg <= 1'b0;
            addr_reg <= 9'd0;
            wdata_reg <= 32'd0;
        end else begin
            men_reg <= req;
            wen_reg <= req & we;
            ren_reg <= req & ~we;
            addr_reg <= addr;
            wdata_reg <= wdata;
        end
    end

    // users that only write whole words tie the mask pins high instead,
    // which saves the registers and their hold repair
    wire [31:0] macro_mask;

    generate
        if (MASKED_WRITES != 0) begin : g_mask
            reg [31:0] wmask_reg;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    wmask_reg <= 32'd0;
                end else begin
                    wmask_reg <= wmask;
                end
            end

            assign macro_mask = wmask_reg;
        end else begin : g_no_mask
            assign macro_mask = 32'hffff_ffff;
        end
    endgenerate

    // local bist stage
    reg       bist_men_reg;
    reg       bist_wen_reg;
    reg       bist_ren_reg;
    reg [8:0] bist_addr_reg;
    reg       bist_wbit_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men_reg <= 1'b0;
            bist_wen_reg <= 1'b0;
            bist_ren_reg <= 1'b0;
            bist_addr_reg <= 9'd0;
            bist_wbit_reg <= 1'b0;
        end else begin
            bist_men_reg <= bist_req;
            bist_wen_reg <= bist_req & bist_we;
            bist_ren_reg <= bist_req & ~bist_we;
            bist_addr_reg <= bist_addr;
            bist_wbit_reg <= bist_wbit;
        end
    end

    // macro
    wire [31:0] macro_dout;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men_reg),
        .A_WEN       (wen_reg),
        .A_REN       (ren_reg),
        .A_ADDR      (addr_reg),
        .A_DIN       (wdata_reg),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (macro_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men_reg),
        .A_BIST_WEN  (bist_wen_reg),
        .A_BIST_REN  (bist_ren_reg),
        .A_BIST_ADDR (bist_addr_reg),
        .A_BIST_DIN  ({32{bist_wbit_reg}}),
        .A_BIST_BM   (32'hffff_ffff)
    );

    // read data capture
    reg [31:0] rdata_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata_reg <= 32'd0;
        end else begin
            rdata_reg <= macro_dout;
        end
    end

    assign rdata = rdata_reg;

endmodule
