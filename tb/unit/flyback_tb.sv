`timescale 1ns / 1ps

module flyback_tb;

localparam PARAMS = 17;
localparam MAX_CASES = 16;
localparam RESULT_WAIT = 20;

reg clk = 1'b0;
integer errors = 0;
reg rst_n = 1'b0;

always #4.34 clk = !clk;

reg process_start = 1'b0;
reg sweep_begin = 1'b0;
reg sweep_full_end = 1'b0;
reg sweep_abort = 1'b0;
reg gas_point_valid = 1'b0;
reg [9:0] gas_point_index = 10'd0;
reg [13:0] gas_point_value = 14'd0;
reg [15:0] sweep_number = 16'd0;
reg host_spec_req = 1'b0;
reg [9:0] host_spec_addr = 10'd0;
reg [9:0] gas_win0_first = 10'd0;
reg [9:0] gas_win0_len = 10'd0;
reg [9:0] gas_win1_first = 10'd0;
reg [9:0] gas_win1_len = 10'd0;
reg [8:0] peak_first = 9'd0;
reg [8:0] peak_last = 9'd0;
reg [15:0] scale = 16'd0;
reg freeze_req = 1'b0;

wire process_done;
wire [3:0] rec_rd_req;
wire [8:0] rec_rd_addr;
wire [31:0] rec_rdata [0:3];
wire wb0_a_req;
wire wb0_a_we;
wire [8:0] wb0_a_addr;
wire [31:0] wb0_a_wdata;
wire [31:0] wb0_a_rdata;
wire wb0_b_req;
wire wb0_b_we;
wire [8:0] wb0_b_addr;
wire [31:0] wb0_b_wdata;
wire [31:0] wb0_b_rdata;
wire wb1_a_req;
wire wb1_a_we;
wire [8:0] wb1_a_addr;
wire [31:0] wb1_a_wdata;
wire [31:0] wb1_a_rdata;
wire wb1_b_req;
wire wb1_b_we;
wire [8:0] wb1_b_addr;
wire [31:0] wb1_b_wdata;
wire [31:0] wb1_b_rdata;
wire spec0_req;
wire spec0_we;
wire [8:0] spec0_addr;
wire [31:0] spec0_wdata;
wire [31:0] spec0_wmask;
wire [31:0] spec0_rdata;
wire spec1_req;
wire spec1_we;
wire [8:0] spec1_addr;
wire [31:0] spec1_wdata;
wire [31:0] spec1_wmask;
wire [31:0] spec1_rdata;
wire host_spec_ack;
wire [31:0] host_spec_data;
wire frozen;
wire [15:0] spec_sweep;
wire [17:0] span;
wire span_bad;
wire [27:0] dist0;
wire [27:0] dist1;
wire [27:0] dist2;
wire [27:0] dist3;
wire dist_valid;

flyback u_flyback (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .process_start   (process_start),
    .process_done    (process_done),
    .sweep_begin     (sweep_begin),
    .sweep_full_end  (sweep_full_end),
    .sweep_abort     (sweep_abort),
    .gas_point_valid (gas_point_valid),
    .gas_point_index (gas_point_index),
    .gas_point_value (gas_point_value),
    .sweep_number    (sweep_number),
    .rec_rd_req      (rec_rd_req),
    .rec_rd_addr     (rec_rd_addr),
    .rec_rdata0      (rec_rdata[0]),
    .rec_rdata1      (rec_rdata[1]),
    .rec_rdata2      (rec_rdata[2]),
    .rec_rdata3      (rec_rdata[3]),
    .wb0_a_req       (wb0_a_req),
    .wb0_a_we        (wb0_a_we),
    .wb0_a_addr      (wb0_a_addr),
    .wb0_a_wdata     (wb0_a_wdata),
    .wb0_a_rdata     (wb0_a_rdata),
    .wb0_b_req       (wb0_b_req),
    .wb0_b_we        (wb0_b_we),
    .wb0_b_addr      (wb0_b_addr),
    .wb0_b_wdata     (wb0_b_wdata),
    .wb0_b_rdata     (wb0_b_rdata),
    .wb1_a_req       (wb1_a_req),
    .wb1_a_we        (wb1_a_we),
    .wb1_a_addr      (wb1_a_addr),
    .wb1_a_wdata     (wb1_a_wdata),
    .wb1_a_rdata     (wb1_a_rdata),
    .wb1_b_req       (wb1_b_req),
    .wb1_b_we        (wb1_b_we),
    .wb1_b_addr      (wb1_b_addr),
    .wb1_b_wdata     (wb1_b_wdata),
    .wb1_b_rdata     (wb1_b_rdata),
    .spec0_req       (spec0_req),
    .spec0_we        (spec0_we),
    .spec0_addr      (spec0_addr),
    .spec0_wdata     (spec0_wdata),
    .spec0_wmask     (spec0_wmask),
    .spec0_rdata     (spec0_rdata),
    .spec1_req       (spec1_req),
    .spec1_we        (spec1_we),
    .spec1_addr      (spec1_addr),
    .spec1_wdata     (spec1_wdata),
    .spec1_wmask     (spec1_wmask),
    .spec1_rdata     (spec1_rdata),
    .host_spec_req   (host_spec_req),
    .host_spec_addr  (host_spec_addr),
    .host_spec_ack   (host_spec_ack),
    .host_spec_data  (host_spec_data),
    .gas_win0_first  (gas_win0_first),
    .gas_win0_len    (gas_win0_len),
    .gas_win1_first  (gas_win1_first),
    .gas_win1_len    (gas_win1_len),
    .peak_first      (peak_first),
    .peak_last       (peak_last),
    .scale           (scale),
    .freeze_req      (freeze_req),
    .frozen          (frozen),
    .spec_sweep      (spec_sweep),
    .span            (span),
    .span_bad        (span_bad),
    .dist0           (dist0),
    .dist1           (dist1),
    .dist2           (dist2),
    .dist3           (dist3),
    .dist_valid      (dist_valid)
);

// memories
genvar c;
generate
    for (c = 0; c < 4; c = c + 1) begin : record
        sram_sp_512x32 u_rec (
            .clk       (clk),
            .rst_n     (rst_n),
            .req       (rec_rd_req[c]),
            .we        (1'b0),
            .addr      (rec_rd_addr),
            .wdata     (32'd0),
            .wmask     (32'hFFFFFFFF),
            .rdata     (rec_rdata[c]),
            .bist_en   (1'b0),
            .bist_req  (1'b0),
            .bist_we   (1'b0),
            .bist_addr (9'd0),
            .bist_wbit (1'b0)
        );
    end
endgenerate

sram_tp_512x32 u_wb0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_req       (wb0_a_req),
    .a_we        (wb0_a_we),
    .a_addr      (wb0_a_addr),
    .a_wdata     (wb0_a_wdata),
    .a_wmask     (32'hFFFFFFFF),
    .a_rdata     (wb0_a_rdata),
    .b_req       (wb0_b_req),
    .b_we        (wb0_b_we),
    .b_addr      (wb0_b_addr),
    .b_wdata     (wb0_b_wdata),
    .b_wmask     (32'hFFFFFFFF),
    .b_rdata     (wb0_b_rdata),
    .bist_en     (1'b0),
    .bist_req    (1'b0),
    .bist_we     (1'b0),
    .bist_addr   (9'd0),
    .bist_wbit   (1'b0),
    .bist_port_b (1'b0)
);

sram_tp_512x32 u_wb1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_req       (wb1_a_req),
    .a_we        (wb1_a_we),
    .a_addr      (wb1_a_addr),
    .a_wdata     (wb1_a_wdata),
    .a_wmask     (32'hFFFFFFFF),
    .a_rdata     (wb1_a_rdata),
    .b_req       (wb1_b_req),
    .b_we        (wb1_b_we),
    .b_addr      (wb1_b_addr),
    .b_wdata     (wb1_b_wdata),
    .b_wmask     (32'hFFFFFFFF),
    .b_rdata     (wb1_b_rdata),
    .bist_en     (1'b0),
    .bist_req    (1'b0),
    .bist_we     (1'b0),
    .bist_addr   (9'd0),
    .bist_wbit   (1'b0),
    .bist_port_b (1'b0)
);

sram_sp_512x32 u_spec0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (spec0_req),
    .we        (spec0_we),
    .addr      (spec0_addr),
    .wdata     (spec0_wdata),
    .wmask     (spec0_wmask),
    .rdata     (spec0_rdata),
    .bist_en   (1'b0),
    .bist_req  (1'b0),
    .bist_we   (1'b0),
    .bist_addr (9'd0),
    .bist_wbit (1'b0)
);

sram_sp_512x32 u_spec1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (spec1_req),
    .we        (spec1_we),
    .addr      (spec1_addr),
    .wdata     (spec1_wdata),
    .wmask     (spec1_wmask),
    .rdata     (spec1_rdata),
    .bist_en   (1'b0),
    .bist_req  (1'b0),
    .bist_we   (1'b0),
    .bist_addr (9'd0),
    .bist_wbit (1'b0)
);

// a write that meets another access of its address on the other port is a collision
always @(posedge clk) begin
    if (wb0_a_req && wb0_b_req && wb0_a_addr == wb0_b_addr && (wb0_a_we || wb0_b_we)) begin
        $error("wb0 port collision at %0d", wb0_a_addr);
        errors = errors + 1;
    end
    if (wb1_a_req && wb1_b_req && wb1_a_addr == wb1_b_addr && (wb1_a_we || wb1_b_we)) begin
        $error("wb1 port collision at %0d", wb1_a_addr);
        errors = errors + 1;
    end
end

// expected values
reg [31:0] params [0:MAX_CASES * PARAMS - 1];
reg [13:0] gas [0:1023];
reg [31:0] expect_spec0 [0:511];
reg [31:0] expect_spec1 [0:511];
reg [31:0] before_spec0 [0:511];
reg [31:0] before_spec1 [0:511];
string vector_dir;
integer case_count;
integer cycle = 0;
integer start_cycle;
integer worst_cycles = 0;
integer host_reads = 0;
reg host_traffic = 1'b0;

always @(posedge clk) cycle <= cycle + 1;

function automatic bit half_matches(input [15:0] got, input [15:0] old_word, input [15:0] new_word);
    half_matches = (got == old_word) || (got == new_word);
endfunction

// host reads during processing: each half holds the bin old_word or new_word its write
initial begin : host_reader
    reg [9:0] address;
    reg [31:0] old_word;
    reg [31:0] new_word;
    forever begin
        @(posedge clk);
        if (host_traffic && ($urandom % 23 == 0)) begin
            address = $urandom % 1024;
            host_spec_req <= 1'b1;
            host_spec_addr <= address;
            @(posedge clk);
            host_spec_req <= 1'b0;
            while (!host_spec_ack)
                @(posedge clk);
            old_word = address[9] ? before_spec1[address[8:0]] : before_spec0[address[8:0]];
            new_word = address[9] ? expect_spec1[address[8:0]] : expect_spec0[address[8:0]];
            host_reads = host_reads + 1;
            if (!half_matches(host_spec_data[15:0], old_word[15:0], new_word[15:0]) ||
                !half_matches(host_spec_data[31:16], old_word[31:16], new_word[31:16])) begin
                $error("host read %0d: %08x, expected halves of %08x or %08x", address, host_spec_data, old_word, new_word);
                errors = errors + 1;
            end
        end
    end
end

// the write buffer must never overflow
always @(posedge clk) begin
    if (rst_n && u_flyback.u_spectrum_peak.buffer_count > 3'd4) begin
        $error("magnitude write buffer overflow");
        errors = errors + 1;
    end
end

task automatic check(input string name, input [31:0] got, input [31:0] expected);
    if (got !== expected) begin
        $error("%s: got %0d (%08x), expected %0d (%08x)", name, got, got, expected, expected);
        errors = errors + 1;
    end
endtask

task automatic run_case(input integer number);
    integer base;
    integer k;
    integer cycles;
    base = number * PARAMS;
    $readmemh($sformatf("%s/case%0d_rec0.hex", vector_dir, number), record[0].u_rec.u_macro.memory);
    $readmemh($sformatf("%s/case%0d_rec1.hex", vector_dir, number), record[1].u_rec.u_macro.memory);
    $readmemh($sformatf("%s/case%0d_rec2.hex", vector_dir, number), record[2].u_rec.u_macro.memory);
    $readmemh($sformatf("%s/case%0d_rec3.hex", vector_dir, number), record[3].u_rec.u_macro.memory);
    $readmemh($sformatf("%s/case%0d_gas.hex", vector_dir, number), gas);
    for (k = 0; k < 512; k = k + 1) begin
        before_spec0[k] = expect_spec0[k];
        before_spec1[k] = expect_spec1[k];
    end
    $readmemh($sformatf("%s/case%0d_spec0.hex", vector_dir, number), expect_spec0);
    $readmemh($sformatf("%s/case%0d_spec1.hex", vector_dir, number), expect_spec1);

    @(posedge clk);
    gas_win0_first <= params[base][9:0];
    gas_win0_len <= params[base + 1][9:0];
    gas_win1_first <= params[base + 2][9:0];
    gas_win1_len <= params[base + 3][9:0];
    peak_first <= params[base + 4][8:0];
    peak_last <= params[base + 5][8:0];
    scale <= params[base + 6][15:0];
    freeze_req <= params[base + 7][0];
    sweep_number <= params[base + 8][15:0];
    repeat (3) @(posedge clk);

    // sweep with its gas stream
    sweep_begin <= 1'b1;
    @(posedge clk);
    sweep_begin <= 1'b0;
    for (k = 0; k < 1024; k = k + 1) begin
        gas_point_valid <= 1'b1;
        gas_point_index <= k[9:0];
        gas_point_value <= gas[k];
        @(posedge clk);
        gas_point_valid <= 1'b0;
        repeat (1 + ($urandom % 3)) @(posedge clk);
    end
    sweep_full_end <= 1'b1;
    process_start <= 1'b1;
    @(posedge clk);
    sweep_full_end <= 1'b0;
    process_start <= 1'b0;
    start_cycle = cycle;
    host_traffic = (number % 2 == 1);

    // a freeze request during processing waits for its end
    repeat (100) @(posedge clk);
    freeze_req <= !params[base + 7][0];
    while (!process_done) begin
        @(posedge clk);
        if (frozen !== params[base + 7][0]) begin
            $error("freeze changed during processing");
            errors = errors + 1;
        end
        if (cycle - start_cycle > 30000) begin
            $error("no process_done");
            $finish;
        end
    end
    cycles = cycle - start_cycle;
    if (cycles > worst_cycles && number % 2 == 0)
        worst_cycles = cycles;
    freeze_req <= params[base + 7][0];
    host_traffic = 1'b0;
    repeat (RESULT_WAIT) @(posedge clk);

    check("span", {14'd0, span}, params[base + 10]);
    check("span_bad", {31'd0, span_bad}, params[base + 11]);
    check("dist_valid", {31'd0, dist_valid}, params[base + 12]);
    check("dist0", {4'd0, dist0}, params[base + 13]);
    check("dist1", {4'd0, dist1}, params[base + 14]);
    check("dist2", {4'd0, dist2}, params[base + 15]);
    check("dist3", {4'd0, dist3}, params[base + 16]);
    check("spec_sweep", {16'd0, spec_sweep}, params[base + 9]);
    check("frozen", {31'd0, frozen}, params[base + 7]);
    for (k = 0; k < 512; k = k + 1) begin
        check($sformatf("spec0[%0d]", k), u_spec0.u_macro.memory[k], expect_spec0[k]);
        check($sformatf("spec1[%0d]", k), u_spec1.u_macro.memory[k], expect_spec1[k]);
    end
    $display("case %0d: %0d cycles from process_start to process_done, span %0d, distances %0d %0d %0d %0d",
             number, cycles, span, dist0, dist1, dist2, dist3);
endtask

initial begin : main
    integer number;
    integer cases_file;
    integer scanned;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
        $error("missing +vectors=DIR");
        $finish;
    end
    cases_file = $fopen($sformatf("%s/cases.txt", vector_dir), "r");
    if (cases_file == 0) begin
        $error("missing %s/cases.txt", vector_dir);
        $finish;
    end
    scanned = $fscanf(cases_file, "%d", case_count);
    $fclose(cases_file);
    if (scanned != 1 || case_count < 1 || case_count > MAX_CASES) begin
        $error("bad case count");
        $finish;
    end
    $readmemh($sformatf("%s/params.hex", vector_dir), params);
    for (number = 0; number < 512; number = number + 1) begin
        u_spec0.u_macro.memory[number] = 32'd0;
        u_spec1.u_macro.memory[number] = 32'd0;
        expect_spec0[number] = 32'd0;
        expect_spec1[number] = 32'd0;
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    for (number = 0; number < case_count; number = number + 1)
        run_case(number);

    $display("%0d host reads checked, longest processing %0d cycles", host_reads, worst_cycles);
    if (errors != 0) begin
        $error("FAIL: %0d errors", errors);
        $fatal(1);
    end
    $display("PASS");
    $finish;
end

endmodule
