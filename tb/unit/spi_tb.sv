`timescale 1ns / 1ps

// SPI slave at 20 MHz against the 115.2 MHz core, with a register model on
// the core side that answers reads after a random delay
module spi_tb;

    localparam real CORE_PERIOD = 8.68;
    localparam real SCLK_HALF = 25.0;
    localparam integer READ_DELAY_MAX = 28;

    reg clk = 1'b0;
    reg rst_n_pin = 1'b0;
    reg sclk = 1'b0;
    reg cs_n = 1'b1;
    reg mosi = 1'b0;
    wire miso;
    integer errors = 0;

    always #(CORE_PERIOD / 2) clk = ~clk;

    // core reset and the spi reset as the core level builds them
    reg reset_stage1;
    reg rst_n;
    reg cs_stage1;
    reg cs_stage2;
    reg spi_ready;

    always @(posedge clk or negedge rst_n_pin) begin
        if (!rst_n_pin) begin
            reset_stage1 <= 1'b0;
            rst_n <= 1'b0;
        end else begin
            reset_stage1 <= 1'b1;
            rst_n <= reset_stage1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cs_stage1 <= 1'b0;
            cs_stage2 <= 1'b0;
            spi_ready <= 1'b0;
        end else begin
            cs_stage1 <= cs_n;
            cs_stage2 <= cs_stage1;
            if (cs_stage2) begin
                spi_ready <= 1'b1;
            end
        end
    end

    wire spi_rst_n = spi_ready & ~cs_n;

    wire        wr_valid;
    wire [14:0] wr_addr;
    wire [31:0] wr_data;
    wire        rd_req;
    wire [14:0] rd_addr;
    reg  [31:0] rd_data = 32'hxxxx_xxxx;
    reg         rd_ack = 1'b0;

    spi_slave dut (
        .sclk      (sclk),
        .spi_rst_n (spi_rst_n),
        .mosi      (mosi),
        .miso      (miso),
        .clk       (clk),
        .rst_n     (rst_n),
        .wr_valid  (wr_valid),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .rd_req    (rd_req),
        .rd_addr   (rd_addr),
        .rd_data   (rd_data),
        .rd_ack    (rd_ack)
    );

    // core-side register model
    reg [31:0] registers [0:32767];
    integer writes_seen = 0;
    integer reads_seen = 0;
    integer read_delay;
    reg [14:0] read_addr;

    function automatic [31:0] initial_word(input integer where);
        initial_word = 32'h9e37_79b9 * (where + 1) ^ (where << 7);
    endfunction

    always @(posedge clk) begin
        if (wr_valid) begin
            registers[wr_addr] <= wr_data;
            writes_seen = writes_seen + 1;
        end
    end

    initial begin
        forever begin
            @(posedge clk);
            if (rd_req) begin
                read_addr = rd_addr;
                reads_seen = reads_seen + 1;
                read_delay = $urandom_range(READ_DELAY_MAX, 1);
                repeat (read_delay - 1) @(posedge clk);
                #1;
                rd_data = registers[read_addr];
                rd_ack = 1'b1;
                @(posedge clk);
                #1;
                rd_data = 32'hxxxx_xxxx;
                rd_ack = 1'b0;
            end
        end
    end

    // host side, mode 0: mosi changes after falling edges, both sides sample on rising edges
    reg [31:0] read_words [0:15];
    integer outside_ones;

    task automatic fail_check(input string what);
        $display("ERROR: %s", what);
        errors = errors + 1;
    endtask

    task automatic clock_bit(input bit out_bit, output bit in_bit);
        mosi = out_bit;
        #(SCLK_HALF);
        sclk = 1'b1;
        in_bit = miso;
        #(SCLK_HALF);
        sclk = 1'b0;
    endtask

    // stop_after cuts the frame after that many bits, rising_gap is the time from
    // the last rising edge to spi_cs_n rising (the falling edge is dropped if shorter)
    task automatic frame(input bit read, input [14:0] address, input integer words, input [31:0] data [0:15],
                         input integer stop_after, input real rising_gap);
        bit in_bit;
        integer count;
        integer total;
        integer w;
        integer b;
        reg [31:0] word_in;
        total = 16 + (read ? 8 : 0) + 32 * words;
        if (stop_after >= 0 && stop_after < total) begin
            total = stop_after;
        end
        count = 0;
        cs_n = 1'b0;
        #(SCLK_HALF);
        for (b = 15; b >= 0 && count < total; b = b - 1) begin
            clock_bit(b == 15 ? read : address[b], in_bit);
            if (in_bit !== 1'b0) begin
                outside_ones = outside_ones + 1;
            end
            count = count + 1;
        end
        for (b = 0; read && b < 8 && count < total; b = b + 1) begin
            clock_bit($urandom, in_bit);
            if (in_bit !== 1'b0) begin
                outside_ones = outside_ones + 1;
            end
            count = count + 1;
        end
        for (w = 0; w < words && count < total; w = w + 1) begin
            for (b = 31; b >= 0 && count < total; b = b - 1) begin
                if (count == total - 1 && rising_gap < SCLK_HALF) begin
                    mosi = read ? $urandom : data[w][b];
                    #(SCLK_HALF);
                    sclk = 1'b1;
                    in_bit = miso;
                    #(rising_gap);
                    cs_n = 1'b1;
                    #(SCLK_HALF - rising_gap);
                    sclk = 1'b0;
                end else begin
                    clock_bit(read ? $urandom : data[w][b], in_bit);
                end
                word_in[b] = in_bit;
                count = count + 1;
            end
            read_words[w] = word_in;
        end
        #(SCLK_HALF);
        cs_n = 1'b1;
        mosi = 1'b0;
        #(3 * SCLK_HALF);
    endtask

    reg [31:0] data [0:15];
    reg [31:0] expected;
    reg [14:0] word_address;
    integer i;
    integer n;
    integer writes_before;
    real offset;

    task automatic write_words(input [14:0] address, input integer words);
        for (i = 0; i < words; i = i + 1) begin
            data[i] = $urandom;
        end
        frame(1'b0, address, words, data, -1, SCLK_HALF);
    endtask

    task automatic read_and_check(input [14:0] address, input integer words, input string what);
        frame(1'b1, address, words, data, -1, SCLK_HALF);
        for (i = 0; i < words; i = i + 1) begin
            word_address = address + i[14:0];
            expected = registers[word_address];
            if (read_words[i] !== expected) begin
                fail_check($sformatf("%s: word %0d at %h read %h, expected %h", what, i, word_address,
                                     read_words[i], expected));
            end
        end
    endtask

    task automatic wait_writes(input integer count);
        repeat (10) @(posedge clk);
        if (writes_seen != count) begin
            fail_check($sformatf("%0d writes seen, expected %0d", writes_seen, count));
        end
    endtask

    initial begin
        for (i = 0; i < 32768; i = i + 1) begin
            registers[i] = initial_word(i);
        end
        outside_ones = 0;
        for (i = 0; i < 16; i = i + 1) begin
            data[i] = 32'd0;
        end

        // a frame that begins in reset is ignored, the first one after it works
        #100;
        cs_n = 1'b0;
        #200;
        rst_n_pin = 1'b1;
        #100;
        data[0] = 32'hdead_0001;
        frame(1'b0, 15'h0011, 1, data, -1, SCLK_HALF);
        wait_writes(0);
        if (registers[15'h0011] !== initial_word(15'h0011)) begin
            fail_check("write in a frame begun during reset took effect");
        end
        data[0] = 32'hcafe_0002;
        frame(1'b0, 15'h0012, 1, data, -1, SCLK_HALF);
        wait_writes(1);
        read_and_check(15'h0012, 1, "first frame after reset");

        // single word write and read back
        write_words(15'h0005, 1);
        wait_writes(2);
        if (registers[5] !== data[0]) begin
            fail_check("single write lost");
        end
        read_and_check(15'h0005, 1, "single read");

        // bursts with auto-increment, also across the end of the address space
        write_words(15'h0100, 8);
        wait_writes(10);
        read_and_check(15'h00fe, 12, "burst read");
        write_words(15'h7ffe, 4);
        wait_writes(14);
        read_and_check(15'h7ffe, 4, "wrapped burst read");
        if (registers[0] !== data[2] || registers[1] !== data[3]) begin
            fail_check("burst write did not wrap to address 0");
        end

        // reads with the longest core delay, at varied phases
        for (n = 0; n < 20; n = n + 1) begin
            offset = $urandom_range(868, 0) / 100.0;
            #(offset);
            read_and_check($urandom_range(32767, 0), 2, "phase read");
        end

        // aborted frames: in the header, in the dummy field, mid-word
        writes_before = writes_seen;
        frame(1'b0, 15'h0200, 1, data, 7, SCLK_HALF);
        frame(1'b1, 15'h0200, 1, data, 20, SCLK_HALF);
        data[0] = 32'h1234_5678;
        data[1] = 32'h8765_4321;
        frame(1'b0, 15'h0200, 2, data, 16 + 32 + 31, SCLK_HALF);
        wait_writes(writes_before + 1);
        if (registers[15'h0200] !== 32'h1234_5678 || registers[15'h0201] !== initial_word(15'h0201)) begin
            fail_check("partial word after an abort took effect, or the full word was lost");
        end
        frame(1'b1, 15'h0300, 2, data, 16 + 8 + 13, SCLK_HALF);
        read_and_check(15'h0200, 2, "read after aborted frames");

        // spi_cs_n rising right after the last bit of a write, at many phases
        for (n = 0; n < 200; n = n + 1) begin
            writes_before = writes_seen;
            data[0] = $urandom;
            offset = $urandom_range(868, 0) / 100.0;
            #(offset);
            frame(1'b0, 15'h0400 + n, 1, data, -1, 1.0 + (n % 20));
            wait_writes(writes_before + 1);
            if (registers[15'h0400 + n] !== data[0]) begin
                fail_check($sformatf("write %0d with an early spi_cs_n lost", n));
            end
        end

        // core reset in mid-traffic, then at once a frame
        fork
            begin
                write_words(15'h0500, 4);
            end
            begin
                #(16 * 2 * SCLK_HALF + 40 * 2 * SCLK_HALF);
                rst_n_pin = 1'b0;
                #50;
                rst_n_pin = 1'b1;
            end
        join
        writes_before = writes_seen;
        write_words(15'h0600, 2);
        wait_writes(writes_before + 2);
        read_and_check(15'h0600, 2, "after a core reset");

        if (outside_ones != 0) begin
            fail_check($sformatf("miso was 1 outside the data field %0d times", outside_ones));
        end
        $display("%0d writes and %0d reads reached the core", writes_seen, reads_seen);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
