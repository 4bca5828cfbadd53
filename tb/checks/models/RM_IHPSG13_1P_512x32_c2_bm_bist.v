module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output reg  [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM
);

// contents and read data start at zero, so that a capture from the macro is known
reg [31:0] memory [0:511];
integer word;
initial begin
    for (word = 0; word < 512; word = word + 1)
        memory[word] = 32'd0;
    A_DOUT = 32'd0;
end

wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
wire [31:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

always @(posedge clock) begin
    if (enable && write) begin
        memory[address] <= (memory[address] & ~mask) | (data & mask);
        if (read)
            A_DOUT <= (memory[address] & ~mask) | (data & mask);
    end else if (enable && read) begin
        A_DOUT <= memory[address];
    end
end

endmodule
