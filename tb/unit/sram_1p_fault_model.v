// Behavioural stand-in for the single-port macro, used by the unit benches in
// place of the kit model. +fault_macro=<instance path of u_macro> makes
// bit +fault_bit of word +fault_addr stick at +fault_value in that instance.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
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
    input  wire [31:0] A_BIST_BM
);

    reg [31:0] memory [0:511];
    reg [31:0] dout_reg;
    reg        fault_on;
    integer    fault_addr;
    integer    fault_bit;
    integer    fault_value;
    reg        enable_last;
    reg        access_last;
    string     fault_macro;

    initial begin
        fault_on = 1'b0;
        fault_addr = 0;
        fault_bit = 0;
        fault_value = 0;
        enable_last = 1'b0;
        access_last = 1'b0;
        if ($value$plusargs("fault_macro=%s", fault_macro)) begin
            fault_on = (fault_macro == $sformatf("%m"));
            void'($value$plusargs("fault_addr=%d", fault_addr));
            void'($value$plusargs("fault_bit=%d", fault_bit));
            void'($value$plusargs("fault_value=%d", fault_value));
        end
        if (fault_on) begin
            $display("fault: %m word %0d bit %0d stuck at %0d", fault_addr, fault_bit, fault_value);
        end
    end

    wire        men = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        ren = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [8:0]  addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] din = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
    wire        access = A_MEN | A_BIST_MEN;

    function automatic [31:0] stuck(input [8:0] where, input [31:0] word);
        stuck = word;
        if (fault_on && where == fault_addr[8:0]) begin
            stuck[fault_bit] = fault_value[0];
        end
    endfunction

    reg [31:0] written;

    always @(posedge A_CLK) begin
        if (A_BIST_CLK !== A_CLK) begin
            $error("%m: A_BIST_CLK differs from A_CLK");
        end
        if ((A_BIST_EN !== enable_last) && (access || access_last)) begin
            $error("%m: access next to a change of A_BIST_EN");
        end
        if (A_DLY !== 1'b1) begin
            $error("%m: A_DLY is not 1");
        end
        enable_last <= A_BIST_EN;
        access_last <= access;
        if (men && wen) begin
            written = stuck(addr, (memory[addr] & ~mask) | (din & mask));
            memory[addr] <= written;
            if (ren) begin
                dout_reg <= written;
            end
        end else if (men && ren) begin
            dout_reg <= stuck(addr, memory[addr]);
        end
    end

    assign A_DOUT = dout_reg;

endmodule
