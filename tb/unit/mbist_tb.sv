`timescale 1ns / 1ps

// +expect_macro=N +expect_addr=A check a fault run; without them the run must pass
module mbist_tb;

    localparam real PERIOD = 8.68;
    localparam integer RUN_LIMIT = 20000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    integer errors = 0;

    always #(PERIOD / 2) clk = ~clk;

    reg         start = 1'b0;
    wire        bist_en;
    wire        bist_req;
    wire        bist_we;
    wire [8:0]  bist_addr;
    wire        bist_wbit;
    wire        bist_port_b;
    wire        busy;
    wire        done;
    wire        fail;
    wire [7:0]  fail_mask;
    wire [9:0]  fail_addr [0:7];
    wire        evt_bist_end;

    // functional side of every macro, driven by the bench
    reg         req [0:7];
    reg         b_req [4:5];
    reg         we = 1'b0;
    reg  [8:0]  addr = 9'd0;
    reg  [31:0] wdata = 32'd0;
    wire [31:0] rdata [0:7];
    wire [31:0] b_rdata [4:5];

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_rec
            sram_sp_512x32 u_rec (
                .clk (clk), .rst_n (rst_n),
                .req (req[m]), .we (we), .addr (addr), .wdata (wdata), .wmask (32'hffff_ffff), .rdata (rdata[m]),
                .bist_en (bist_en), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr), .bist_wbit (bist_wbit)
            );
        end
        for (m = 4; m < 6; m = m + 1) begin : g_wb
            sram_tp_512x32 u_wb (
                .clk (clk), .rst_n (rst_n),
                .a_req (req[m]), .a_we (we), .a_addr (addr), .a_wdata (wdata), .a_wmask (32'hffff_ffff), .a_rdata (rdata[m]),
                .b_req (b_req[m]), .b_we (1'b0), .b_addr (addr), .b_wdata (32'd0), .b_wmask (32'hffff_ffff), .b_rdata (b_rdata[m]),
                .bist_en (bist_en), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr), .bist_wbit (bist_wbit),
                .bist_port_b (bist_port_b)
            );
        end
        for (m = 6; m < 8; m = m + 1) begin : g_spec
            sram_sp_512x32 u_spec (
                .clk (clk), .rst_n (rst_n),
                .req (req[m]), .we (we), .addr (addr), .wdata (wdata), .wmask (32'hffff_ffff), .rdata (rdata[m]),
                .bist_en (bist_en), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr), .bist_wbit (bist_wbit)
            );
        end
    endgenerate

    mbist_ctrl dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start        (start),
        .bist_en      (bist_en),
        .bist_req     (bist_req),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_wbit    (bist_wbit),
        .bist_port_b  (bist_port_b),
        .rdata_rec0   (rdata[0]),
        .rdata_rec1   (rdata[1]),
        .rdata_rec2   (rdata[2]),
        .rdata_rec3   (rdata[3]),
        .rdata_spec0  (rdata[6]),
        .rdata_spec1  (rdata[7]),
        .rdata_wb0_a  (rdata[4]),
        .rdata_wb0_b  (b_rdata[4]),
        .rdata_wb1_a  (rdata[5]),
        .rdata_wb1_b  (b_rdata[5]),
        .busy         (busy),
        .done         (done),
        .fail         (fail),
        .fail_mask    (fail_mask),
        .fail_addr0   (fail_addr[0]),
        .fail_addr1   (fail_addr[1]),
        .fail_addr2   (fail_addr[2]),
        .fail_addr3   (fail_addr[3]),
        .fail_addr4   (fail_addr[4]),
        .fail_addr5   (fail_addr[5]),
        .fail_addr6   (fail_addr[6]),
        .fail_addr7   (fail_addr[7]),
        .evt_bist_end (evt_bist_end)
    );

    task automatic next_cycle;
        @(posedge clk);
        #1;
    endtask

    task automatic fail_check(input string what);
        $display("ERROR: %s", what);
        errors = errors + 1;
    endtask

    // bist_en must stay low outside a run and the pins quiet while idle
    always @(posedge clk) begin
        if (rst_n && !busy && (bist_en || bist_req)) begin
            fail_check("bist pins active outside a run");
        end
    end

    // every issued operation must follow March C-, port A then port B
    integer op_count = 0;
    integer op_errors = 0;
    integer march_phase;
    integer march_element;
    integer march_step;
    integer march_word;
    reg [8:0] want_addr;
    reg want_we;
    reg want_bit;

    always @(posedge clk) begin
        if (rst_n && bist_req) begin
            march_phase = (op_count / 5120) % 2;
            march_step = op_count % 5120;
            if (march_step < 512) begin
                march_element = 0;
                march_word = march_step;
            end else if (march_step < 4608) begin
                march_element = 1 + (march_step - 512) / 1024;
                march_word = ((march_step - 512) % 1024) / 2;
            end else begin
                march_element = 5;
                march_word = march_step - 4608;
            end
            want_addr = (march_element == 3 || march_element == 4) ? 9'd511 - march_word[8:0] : march_word[8:0];
            if (march_element == 0) begin
                want_we = 1'b1;
                want_bit = 1'b0;
            end else if (march_element == 5) begin
                want_we = 1'b0;
                want_bit = 1'b0;
            end else begin
                want_we = ((march_step - 512) % 2) == 1;
                want_bit = (march_element == 1 || march_element == 3) ? want_we : !want_we;
            end
            if (bist_we !== want_we || bist_addr !== want_addr || bist_wbit !== want_bit
                || bist_port_b !== (march_phase == 1)) begin
                if (op_errors < 5) begin
                    fail_check($sformatf("operation %0d: we %b addr %0d bit %b port %b, expected %b %0d %b %b",
                                         op_count, bist_we, bist_addr, bist_wbit, bist_port_b,
                                         want_we, want_addr, want_bit, march_phase == 1));
                end
                op_errors = op_errors + 1;
            end
            op_count = op_count + 1;
        end
    end

    integer end_pulses = 0;

    always @(posedge clk) begin
        if (evt_bist_end) begin
            end_pulses = end_pulses + 1;
        end
    end

    integer i;
    integer k;
    integer cycles;
    integer expect_macro;
    integer expect_addr;
    reg [7:0] expect_mask;

    task automatic fill_with_data;
        we = 1'b1;
        for (i = 0; i < 512; i = i + 1) begin
            addr = i[8:0];
            wdata = {$urandom} | 32'h1;
            for (k = 0; k < 8; k = k + 1) begin
                req[k] = 1'b1;
            end
            next_cycle();
        end
        for (k = 0; k < 8; k = k + 1) begin
            req[k] = 1'b0;
        end
        we = 1'b0;
    endtask

    task automatic run_bist;
        start = 1'b1;
        next_cycle();
        start = 1'b0;
        cycles = 1;
        if (!busy) begin
            fail_check("busy did not rise after start");
        end
        while (!done && cycles < RUN_LIMIT) begin
            if (cycles == 100) begin
                start = 1'b1;
            end else begin
                start = 1'b0;
            end
            next_cycle();
            cycles = cycles + 1;
        end
        if (!done) begin
            fail_check("no done within the limit");
        end
        if (busy) begin
            fail_check("busy still high with done");
        end
        $display("bist cycles from start to done: %0d", cycles);
    endtask

    // every word of every macro must read zero, on both ports of the work banks
    task automatic check_cleared;
        integer nonzero;
        nonzero = 0;
        for (i = 0; i < 512 + 3; i = i + 1) begin
            addr = i[8:0];
            for (k = 0; k < 8; k = k + 1) begin
                req[k] = (i < 512);
            end
            b_req[4] = (i < 512);
            b_req[5] = (i < 512);
            next_cycle();
            if (i >= 2) begin
                for (k = 0; k < 8; k = k + 1) begin
                    if (rdata[k] !== 32'd0) begin
                        nonzero = nonzero + 1;
                    end
                end
                if (b_rdata[4] !== 32'd0 || b_rdata[5] !== 32'd0) begin
                    nonzero = nonzero + 1;
                end
            end
        end
        for (k = 0; k < 8; k = k + 1) begin
            req[k] = 1'b0;
        end
        b_req[4] = 1'b0;
        b_req[5] = 1'b0;
        if (nonzero != 0) begin
            fail_check($sformatf("%0d words not cleared after the run", nonzero));
        end
    endtask

    initial begin
        for (k = 0; k < 8; k = k + 1) begin
            req[k] = 1'b0;
        end
        b_req[4] = 1'b0;
        b_req[5] = 1'b0;
        expect_macro = -1;
        expect_addr = 0;
        void'($value$plusargs("expect_macro=%d", expect_macro));
        void'($value$plusargs("expect_addr=%h", expect_addr));
        expect_mask = (expect_macro >= 0) ? (8'd1 << expect_macro) : 8'd0;

        repeat (3) next_cycle();
        rst_n = 1'b1;
        next_cycle();
        if (done || fail || busy || bist_en || fail_mask != 0) begin
            fail_check("outputs not clear after reset");
        end

        fill_with_data();
        repeat (3) next_cycle();
        run_bist();
        next_cycle();
        if (op_count != 10240) begin
            fail_check($sformatf("%0d operations issued", op_count));
        end
        if (end_pulses != 1) begin
            fail_check($sformatf("%0d end pulses", end_pulses));
        end
        if (cycles > 10400 || cycles < 10240) begin
            fail_check($sformatf("run took %0d cycles", cycles));
        end
        if (fail_mask !== expect_mask) begin
            fail_check($sformatf("fail mask %b, expected %b", fail_mask, expect_mask));
        end
        if (fail !== (expect_macro >= 0)) begin
            fail_check("fail level wrong");
        end
        for (k = 0; k < 8; k = k + 1) begin
            if (k == expect_macro && fail_addr[k] !== expect_addr[9:0]) begin
                fail_check($sformatf("macro %0d first failing address %h, expected %h", k, fail_addr[k], expect_addr));
            end
        end
        if (expect_macro >= 0) begin
            $display("macro %0d failed at %h (port %s)", expect_macro, fail_addr[expect_macro],
                     fail_addr[expect_macro][9] ? "B" : "A");
        end

        // the clear is checked on a good run only, since a stuck cell cannot clear
        if (expect_macro < 0) begin
            check_cleared();
        end

        // results hold until the next start, which clears them
        repeat (50) next_cycle();
        if (!done || fail_mask !== expect_mask) begin
            fail_check("results did not hold");
        end
        start = 1'b1;
        next_cycle();
        start = 1'b0;
        if (done || fail) begin
            fail_check("done or fail not cleared at start");
        end
        while (!done) begin
            next_cycle();
        end
        next_cycle();
        if (fail_mask !== expect_mask || end_pulses != 2 || op_count != 20480) begin
            fail_check("second run differs");
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #1000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
