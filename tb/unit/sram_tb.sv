`timescale 1ns / 1ps

module sram_tb;

    localparam real PERIOD = 8.68;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    integer errors = 0;

    always #(PERIOD / 2) clk = ~clk;

    // single-port wrapper
    reg         sp_req = 1'b0;
    reg         sp_we = 1'b0;
    reg  [8:0]  sp_addr = 9'd0;
    reg  [31:0] sp_wdata = 32'd0;
    reg  [31:0] sp_wmask = 32'd0;
    wire [31:0] sp_rdata;

    // two-port wrapper
    reg         a_req = 1'b0;
    reg         a_we = 1'b0;
    reg  [8:0]  a_addr = 9'd0;
    reg  [31:0] a_wdata = 32'd0;
    reg  [31:0] a_wmask = 32'd0;
    wire [31:0] a_rdata;
    reg         b_req = 1'b0;
    reg         b_we = 1'b0;
    reg  [8:0]  b_addr = 9'd0;
    reg  [31:0] b_wdata = 32'd0;
    reg  [31:0] b_wmask = 32'd0;
    wire [31:0] b_rdata;

    // bist side, shared
    reg         bist_en = 1'b0;
    reg         bist_req = 1'b0;
    reg         bist_we = 1'b0;
    reg  [8:0]  bist_addr = 9'd0;
    reg         bist_wbit = 1'b0;
    reg         bist_port_b = 1'b0;

    sram_sp_512x32 u_sp (
        .clk       (clk),
        .rst_n     (rst_n),
        .req       (sp_req),
        .we        (sp_we),
        .addr      (sp_addr),
        .wdata     (sp_wdata),
        .wmask     (sp_wmask),
        .rdata     (sp_rdata),
        .bist_en   (bist_en),
        .bist_req  (bist_req),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_wbit (bist_wbit)
    );

    sram_tp_512x32 u_tp (
        .clk         (clk),
        .rst_n       (rst_n),
        .a_req       (a_req),
        .a_we        (a_we),
        .a_addr      (a_addr),
        .a_wdata     (a_wdata),
        .a_wmask     (a_wmask),
        .a_rdata     (a_rdata),
        .b_req       (b_req),
        .b_we        (b_we),
        .b_addr      (b_addr),
        .b_wdata     (b_wdata),
        .b_wmask     (b_wmask),
        .b_rdata     (b_rdata),
        .bist_en     (bist_en),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wbit   (bist_wbit),
        .bist_port_b (bist_port_b)
    );

    // the same single port with the mask pins tied high
    wire [31:0] full_rdata;

    sram_sp_512x32 #(
        .MASKED_WRITES (0)
    ) u_sp_full (
        .clk       (clk),
        .rst_n     (rst_n),
        .req       (sp_req),
        .we        (sp_we),
        .addr      (sp_addr),
        .wdata     (sp_wdata),
        .wmask     (sp_wmask),
        .rdata     (full_rdata),
        .bist_en   (bist_en),
        .bist_req  (bist_req),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_wbit (bist_wbit)
    );

    // reference contents
    reg [31:0] sp_model [0:511];
    reg [31:0] tp_model [0:511];

    task automatic next_cycle;
        @(posedge clk);
        #1;
    endtask

    task automatic check(input string what, input [31:0] seen, input [31:0] wanted);
        if (seen !== wanted) begin
            $display("ERROR: %s: got %h, expected %h", what, seen, wanted);
            errors = errors + 1;
        end
    endtask

    task automatic sp_write(input [8:0] where, input [31:0] data, input [31:0] mask);
        sp_req = 1'b1;
        sp_we = 1'b1;
        sp_addr = where;
        sp_wdata = data;
        sp_wmask = mask;
        sp_model[where] = (sp_model[where] & ~mask) | (data & mask);
        next_cycle();
        sp_req = 1'b0;
        sp_we = 1'b0;
    endtask

    // a read presented in cycle c must show in rdata in cycle c + 3 and not before
    task automatic sp_read_timed(input [8:0] where);
        reg [31:0] earlier;
        sp_req = 1'b1;
        sp_we = 1'b0;
        sp_addr = where;
        next_cycle();
        sp_req = 1'b0;
        sp_addr = $urandom;
        next_cycle();
        earlier = sp_rdata;
        next_cycle();
        if (earlier === sp_model[where]) begin
            $display("ERROR: single-port read of %0d arrived a cycle early", where);
            errors = errors + 1;
        end
        check($sformatf("single-port read of %0d", where), sp_rdata, sp_model[where]);
    endtask

    task automatic tp_write(input bit port_b, input [8:0] where, input [31:0] data, input [31:0] mask);
        if (port_b) begin
            b_req = 1'b1;
            b_we = 1'b1;
            b_addr = where;
            b_wdata = data;
            b_wmask = mask;
        end else begin
            a_req = 1'b1;
            a_we = 1'b1;
            a_addr = where;
            a_wdata = data;
            a_wmask = mask;
        end
        tp_model[where] = (tp_model[where] & ~mask) | (data & mask);
        next_cycle();
        a_req = 1'b0;
        b_req = 1'b0;
        a_we = 1'b0;
        b_we = 1'b0;
    endtask

    task automatic bist_op(input bit write, input [8:0] where, input bit value, input bit port_b);
        bist_req = 1'b1;
        bist_we = write;
        bist_addr = where;
        bist_wbit = value;
        bist_port_b = port_b;
        next_cycle();
        bist_req = 1'b0;
        bist_we = 1'b0;
    endtask

    integer i;
    reg [31:0] value;
    reg [8:0] addresses [0:15];

    initial begin
        for (i = 0; i < 512; i = i + 1) begin
            sp_model[i] = 32'hxxxx_xxxx;
            tp_model[i] = 32'hxxxx_xxxx;
        end

        repeat (3) next_cycle();
        rst_n = 1'b1;
        next_cycle();

        // single port: full words, then read latency
        for (i = 0; i < 16; i = i + 1) begin
            addresses[i] = $urandom;
            sp_write(addresses[i], $urandom, 32'hffff_ffff);
        end
        for (i = 0; i < 16; i = i + 1) begin
            sp_read_timed(addresses[i]);
        end

        // single port: bit mask, one half at a time as the spectrum writer does
        sp_write(9'd5, 32'h1111_2222, 32'hffff_ffff);
        sp_write(9'd5, 32'hAAAA_BBBB, 32'h0000_ffff);
        sp_read_timed(9'd5);
        check("mask low half", sp_rdata, 32'h1111_BBBB);
        sp_write(9'd5, 32'hCCCC_DDDD, 32'hffff_0000);
        sp_read_timed(9'd5);
        check("mask high half", sp_rdata, 32'hCCCC_BBBB);
        check("mask pins tied high", full_rdata, 32'hCCCC_DDDD);
        sp_write(9'd6, 32'h0000_0000, 32'hffff_ffff);
        sp_write(9'd6, 32'hffff_ffff, 32'h8421_1248);
        sp_read_timed(9'd6);
        check("scattered mask", sp_rdata, 32'h8421_1248);

        // single port: a read every cycle keeps its order
        for (i = 0; i < 16; i = i + 1) begin
            sp_write(i[8:0], 32'h5a00_0000 + i, 32'hffff_ffff);
        end
        fork
            begin
                for (i = 0; i < 16; i = i + 1) begin
                    sp_req = 1'b1;
                    sp_addr = 9'd15 - i[8:0];
                    next_cycle();
                end
                sp_req = 1'b0;
            end
            begin
                integer j;
                repeat (3) next_cycle();
                for (j = 0; j < 16; j = j + 1) begin
                    check("streamed read", sp_rdata, 32'h5a00_000f - j);
                    next_cycle();
                end
            end
        join

        // two port: write on one port, read on the other, both read at once
        for (i = 0; i < 16; i = i + 1) begin
            addresses[i] = i * 31;
            tp_write(i[0], addresses[i], $urandom, 32'hffff_ffff);
        end
        for (i = 0; i < 16; i = i + 2) begin
            a_req = 1'b1;
            a_addr = addresses[i + 1];
            b_req = 1'b1;
            b_addr = addresses[i];
            next_cycle();
            a_req = 1'b0;
            b_req = 1'b0;
            next_cycle();
            check("port B read before capture", b_rdata === tp_model[addresses[i]] ? 32'd1 : 32'd0, 32'd0);
            next_cycle();
            check("port A read", a_rdata, tp_model[addresses[i + 1]]);
            check("port B read", b_rdata, tp_model[addresses[i]]);
        end
        tp_write(1'b1, 9'd77, 32'h1234_5678, 32'hffff_ffff);
        tp_write(1'b0, 9'd77, 32'h9abc_def0, 32'h0f0f_0f0f);
        tp_write(1'b1, 9'd77, 32'hffff_ffff, 32'h8000_0001);
        a_req = 1'b1;
        a_addr = 9'd77;
        next_cycle();
        a_req = 1'b0;
        repeat (2) next_cycle();
        check("two-port masks", a_rdata, 32'h9a3c_5e71);

        // bist pins through the local stage, with quiet cycles around bist_en
        next_cycle();
        bist_en = 1'b1;
        repeat (2) next_cycle();
        bist_op(1'b1, 9'd100, 1'b1, 1'b0);
        bist_op(1'b1, 9'd101, 1'b0, 1'b1);
        bist_op(1'b0, 9'd100, 1'b1, 1'b0);
        bist_op(1'b0, 9'd101, 1'b0, 1'b1);
        next_cycle();
        check("bist read single port", sp_rdata, 32'hffff_ffff);
        check("bist read port A", a_rdata, 32'hffff_ffff);
        next_cycle();
        check("bist read port B", b_rdata, 32'h0000_0000);
        next_cycle();
        bist_en = 1'b0;
        repeat (2) next_cycle();
        sp_model[100] = 32'hffff_ffff;
        sp_model[101] = 32'hxxxx_xxxx;
        sp_read_timed(9'd5);
        sp_read_timed(9'd100);
        a_req = 1'b1;
        a_addr = 9'd101;
        next_cycle();
        a_req = 1'b0;
        repeat (2) next_cycle();
        check("port A after bist", a_rdata, 32'h0000_0000);

        // functional requests are ignored while bist_en is high
        sp_write(9'd200, 32'h0badcafe, 32'hffff_ffff);
        next_cycle();
        bist_en = 1'b1;
        repeat (2) next_cycle();
        sp_req = 1'b1;
        sp_we = 1'b1;
        sp_addr = 9'd200;
        sp_wdata = 32'h0;
        sp_wmask = 32'hffff_ffff;
        next_cycle();
        sp_req = 1'b0;
        sp_we = 1'b0;
        repeat (2) next_cycle();
        bist_en = 1'b0;
        repeat (2) next_cycle();
        sp_read_timed(9'd200);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
