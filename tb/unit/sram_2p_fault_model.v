// Behavioural stand-in for the two-port macro. Besides the stuck cell of the
// single-port model, +fault_port_b=1 sticks the bit on B_DOUT alone.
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

    reg [31:0] memory [0:511];
    reg [31:0] a_dout_reg;
    reg [31:0] b_dout_reg;
    reg        fault_on;
    integer    fault_addr;
    integer    fault_bit;
    integer    fault_value;
    integer    fault_port_b;
    reg        a_enable_last;
    reg        b_enable_last;
    reg        a_access_last;
    reg        b_access_last;
    string     fault_macro;

    initial begin
        fault_on = 1'b0;
        fault_addr = 0;
        fault_bit = 0;
        fault_value = 0;
        fault_port_b = 0;
        a_enable_last = 1'b0;
        b_enable_last = 1'b0;
        a_access_last = 1'b0;
        b_access_last = 1'b0;
        if ($value$plusargs("fault_macro=%s", fault_macro)) begin
            fault_on = (fault_macro == $sformatf("%m"));
            void'($value$plusargs("fault_addr=%d", fault_addr));
            void'($value$plusargs("fault_bit=%d", fault_bit));
            void'($value$plusargs("fault_value=%d", fault_value));
            void'($value$plusargs("fault_port_b=%d", fault_port_b));
        end
        if (fault_on) begin
            $display("fault: %m word %0d bit %0d stuck at %0d%s", fault_addr, fault_bit, fault_value,
                     fault_port_b != 0 ? " on B_DOUT" : "");
        end
    end

    wire        a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;
    wire        b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire        b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire        b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
    wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;
    wire        a_access = A_MEN | A_BIST_MEN;
    wire        b_access = B_MEN | B_BIST_MEN;

    function automatic [31:0] stuck_cell(input [8:0] where, input [31:0] word);
        stuck_cell = word;
        if (fault_on && fault_port_b == 0 && where == fault_addr[8:0]) begin
            stuck_cell[fault_bit] = fault_value[0];
        end
    endfunction

    function automatic [31:0] stuck_b_out(input [31:0] word);
        stuck_b_out = word;
        if (fault_on && fault_port_b != 0) begin
            stuck_b_out[fault_bit] = fault_value[0];
        end
    endfunction

    reg [31:0] a_written;
    reg [31:0] b_written;

    always @(posedge A_CLK) begin
        if (A_BIST_CLK !== A_CLK || B_CLK !== A_CLK || B_BIST_CLK !== A_CLK) begin
            $error("%m: clock pins differ");
        end
        if ((A_BIST_EN !== a_enable_last) && (a_access || a_access_last)) begin
            $error("%m: port A access next to a change of A_BIST_EN");
        end
        if ((B_BIST_EN !== b_enable_last) && (b_access || b_access_last)) begin
            $error("%m: port B access next to a change of B_BIST_EN");
        end
        if (A_DLY !== 1'b1 || B_DLY !== 1'b1) begin
            $error("%m: A_DLY or B_DLY is not 1");
        end
        if (a_men && b_men && a_addr == b_addr && (a_wen || b_wen)) begin
            $error("%m: both ports on word %0d with a write", a_addr);
        end
        a_enable_last <= A_BIST_EN;
        b_enable_last <= B_BIST_EN;
        a_access_last <= a_access;
        b_access_last <= b_access;
        if (a_men && a_wen) begin
            a_written = stuck_cell(a_addr, (memory[a_addr] & ~a_mask) | (a_din & a_mask));
            memory[a_addr] <= a_written;
            if (a_ren) begin
                a_dout_reg <= a_written;
            end
        end else if (a_men && a_ren) begin
            a_dout_reg <= stuck_cell(a_addr, memory[a_addr]);
        end
        if (b_men && b_wen) begin
            b_written = stuck_cell(b_addr, (memory[b_addr] & ~b_mask) | (b_din & b_mask));
            memory[b_addr] <= b_written;
            if (b_ren) begin
                b_dout_reg <= stuck_b_out(b_written);
            end
        end else if (b_men && b_ren) begin
            b_dout_reg <= stuck_b_out(stuck_cell(b_addr, memory[b_addr]));
        end
    end

    assign A_DOUT = a_dout_reg;
    assign B_DOUT = b_dout_reg;

endmodule
