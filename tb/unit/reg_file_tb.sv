`timescale 1ns / 1ps

module reg_file_tb;

    localparam real PERIOD = 8.68;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    integer errors = 0;

    always #(PERIOD / 2) clk = ~clk;

    reg         wr_valid = 1'b0;
    reg  [14:0] wr_addr = 15'd0;
    reg  [31:0] wr_data = 32'd0;
    reg         rd_req = 1'b0;
    reg  [14:0] rd_addr = 15'd0;
    wire [31:0] rd_data;
    wire        rd_ack;

    wire        host_spec_req;
    wire [9:0]  host_spec_addr;
    reg         host_spec_ack = 1'b0;
    reg  [31:0] host_spec_data = 32'hxxxx_xxxx;

    wire        acq_en;
    wire        freeze_req;
    wire        adc_reset;
    wire        bist_start_req;
    wire [15:0] grid_step;
    wire [9:0]  gas_win0_first;
    wire [9:0]  gas_win0_len;
    wire [9:0]  gas_win1_first;
    wire [9:0]  gas_win1_len;
    wire [8:0]  peak_first;
    wire [8:0]  peak_last;
    wire [15:0] scale;
    wire        irq;

    reg  [1:0]  state = 2'd0;
    reg  [15:0] sweep_count = 16'd0;
    reg         frozen = 1'b0;
    reg  [15:0] spec_sweep = 16'd0;
    reg  [17:0] span = 18'd0;
    reg         span_bad = 1'b0;
    reg  [27:0] distance [0:3];
    reg         dist_valid = 1'b0;
    reg         bist_done = 1'b0;
    reg         bist_fail = 1'b0;
    reg  [7:0]  bist_fail_mask = 8'd0;
    reg  [9:0]  bist_fail_addr [0:7];
    reg  [6:0]  events_in = 7'd0;

    reg_file dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .wr_valid          (wr_valid),
        .wr_addr           (wr_addr),
        .wr_data           (wr_data),
        .rd_req            (rd_req),
        .rd_addr           (rd_addr),
        .rd_data           (rd_data),
        .rd_ack            (rd_ack),
        .host_spec_req     (host_spec_req),
        .host_spec_addr    (host_spec_addr),
        .host_spec_ack     (host_spec_ack),
        .host_spec_data    (host_spec_data),
        .acq_en            (acq_en),
        .freeze_req        (freeze_req),
        .adc_reset         (adc_reset),
        .bist_start_req    (bist_start_req),
        .grid_step         (grid_step),
        .gas_win0_first    (gas_win0_first),
        .gas_win0_len      (gas_win0_len),
        .gas_win1_first    (gas_win1_first),
        .gas_win1_len      (gas_win1_len),
        .peak_first        (peak_first),
        .peak_last         (peak_last),
        .scale             (scale),
        .irq               (irq),
        .state             (state),
        .sweep_count       (sweep_count),
        .frozen            (frozen),
        .spec_sweep        (spec_sweep),
        .span              (span),
        .span_bad          (span_bad),
        .dist0             (distance[0]),
        .dist1             (distance[1]),
        .dist2             (distance[2]),
        .dist3             (distance[3]),
        .dist_valid        (dist_valid),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .bist_fail_mask    (bist_fail_mask),
        .bist_fail_addr0   (bist_fail_addr[0]),
        .bist_fail_addr1   (bist_fail_addr[1]),
        .bist_fail_addr2   (bist_fail_addr[2]),
        .bist_fail_addr3   (bist_fail_addr[3]),
        .bist_fail_addr4   (bist_fail_addr[4]),
        .bist_fail_addr5   (bist_fail_addr[5]),
        .bist_fail_addr6   (bist_fail_addr[6]),
        .bist_fail_addr7   (bist_fail_addr[7]),
        .evt_sweep_done    (events_in[0]),
        .evt_bist_end      (events_in[1]),
        .evt_fifo_overflow (events_in[2]),
        .evt_short_sweep   (events_in[3]),
        .evt_sweep_refused (events_in[4]),
        .evt_bist_refused  (events_in[5]),
        .evt_grid_error    (events_in[6])
    );

    // spectrum port: answers after a random delay, data valid with the ack only
    integer spectrum_requests = 0;
    reg [9:0] spectrum_addr;

    function automatic [31:0] spectrum_word(input [9:0] where);
        spectrum_word = {6'h2a, where, 6'h15, ~where};
    endfunction

    initial begin
        forever begin
            @(posedge clk);
            if (host_spec_req) begin
                spectrum_requests = spectrum_requests + 1;
                spectrum_addr = host_spec_addr;
                repeat ($urandom_range(12, 1)) @(posedge clk);
                #1;
                if (host_spec_addr !== spectrum_addr) begin
                    fail_check("host_spec_addr changed while the read was open");
                end
                host_spec_ack = 1'b1;
                host_spec_data = spectrum_word(spectrum_addr);
                @(posedge clk);
                #1;
                host_spec_ack = 1'b0;
                host_spec_data = 32'hxxxx_xxxx;
            end
        end
    end

    integer acks = 0;
    integer requests = 0;

    always @(posedge clk) begin
        if (rd_ack) begin
            acks = acks + 1;
        end
        if (rd_req) begin
            requests = requests + 1;
        end
    end

    integer bist_pulses = 0;

    always @(posedge clk) begin
        if (bist_start_req) begin
            bist_pulses = bist_pulses + 1;
        end
    end

    task automatic fail_check(input string what);
        $display("ERROR: %s", what);
        errors = errors + 1;
    endtask

    task automatic next_cycle;
        @(posedge clk);
        #1;
    endtask

    task automatic write_reg(input [14:0] where, input [31:0] value);
        wr_valid = 1'b1;
        wr_addr = where;
        wr_data = value;
        next_cycle();
        wr_valid = 1'b0;
        wr_addr = $urandom;
        wr_data = $urandom;
    endtask

    // rd_addr is held until the acknowledge, as the spi side does; the
    // answer is sampled at the clock edge that ends its cycle
    task automatic read_reg(input [14:0] where, output [31:0] value);
        integer waited;
        rd_req = 1'b1;
        rd_addr = where;
        next_cycle();
        rd_req = 1'b0;
        waited = 0;
        value = 32'hxxxx_xxxx;
        while (waited < 100) begin
            @(posedge clk);
            waited = waited + 1;
            if (rd_ack) begin
                value = rd_data;
                break;
            end
        end
        #1;
        if (waited >= 100) begin
            fail_check($sformatf("no acknowledge for %h", where));
        end
        rd_addr = $urandom;
    endtask

    task automatic expect_reg(input [14:0] where, input [31:0] wanted, input string what);
        reg [31:0] value;
        read_reg(where, value);
        if (value !== wanted) begin
            fail_check($sformatf("%s (%h): read %h, expected %h", what, where, value, wanted));
        end
    endtask

    integer i;
    integer spectrum_before;
    reg [31:0] value;
    reg [31:0] pattern;

    initial begin
        for (i = 0; i < 4; i = i + 1) begin
            distance[i] = 28'd0;
        end
        for (i = 0; i < 8; i = i + 1) begin
            bist_fail_addr[i] = 10'd0;
        end
        repeat (3) next_cycle();
        rst_n = 1'b1;
        next_cycle();

        // reset values
        expect_reg(15'h00, 32'h4653_4930, "ID");
        expect_reg(15'h01, 32'h0, "CTRL");
        expect_reg(15'h02, 32'h0, "STATUS");
        expect_reg(15'h03, 32'h0, "EVENTS");
        expect_reg(15'h04, 32'hff, "IRQ_EN");
        expect_reg(15'h05, 32'h4000, "GRID_STEP");
        expect_reg(15'h06, 32'h00c8_0064, "GAS_WIN0");
        expect_reg(15'h07, 32'h00c8_0258, "GAS_WIN1");
        expect_reg(15'h08, 32'h01f4_0004, "PEAK_WIN");
        expect_reg(15'h09, 32'h1000, "SCALE");
        for (i = 15'h0a; i < 15'h20; i = i + 1) begin
            expect_reg(i[14:0], 32'h0, "status register at reset");
        end
        if (acq_en || freeze_req || adc_reset || irq || grid_step != 16'h4000 || gas_win0_first != 10'd100
            || gas_win0_len != 10'd200 || gas_win1_first != 10'd600 || gas_win1_len != 10'd200
            || peak_first != 9'd4 || peak_last != 9'd500 || scale != 16'h1000) begin
            fail_check("outputs differ from the reset values");
        end

        // read-write fields and their outputs
        write_reg(15'h01, 32'hffff_feff);
        expect_reg(15'h01, 32'h7, "CTRL written");
        if (!acq_en || !freeze_req || !adc_reset) begin
            fail_check("CTRL outputs");
        end
        write_reg(15'h01, 32'h2);
        if (acq_en || !freeze_req || adc_reset) begin
            fail_check("CTRL FREEZE alone");
        end
        write_reg(15'h04, 32'hffff_ffaa);
        expect_reg(15'h04, 32'haa, "IRQ_EN written");
        write_reg(15'h05, 32'hdead_beef);
        expect_reg(15'h05, 32'h0000_beef, "GRID_STEP written");
        write_reg(15'h06, 32'hffff_ffff);
        expect_reg(15'h06, 32'h03ff_03ff, "GAS_WIN0 written");
        write_reg(15'h07, 32'h0123_0321);
        expect_reg(15'h07, 32'h0123_0321, "GAS_WIN1 written");
        write_reg(15'h08, 32'hffff_ffff);
        expect_reg(15'h08, 32'h01ff_01ff, "PEAK_WIN written");
        write_reg(15'h09, 32'h5555_abcd);
        expect_reg(15'h09, 32'h0000_abcd, "SCALE written");
        if (grid_step != 16'hbeef || gas_win0_first != 10'h3ff || gas_win0_len != 10'h3ff
            || gas_win1_first != 10'h321 || gas_win1_len != 10'h123 || peak_first != 9'h1ff
            || peak_last != 9'h1ff || scale != 16'habcd) begin
            fail_check("configuration outputs");
        end

        // read-only registers ignore writes, as do unmapped addresses
        for (i = 0; i < 32; i = i + 1) begin
            if (i != 1 && i != 3 && (i < 4 || i > 9)) begin
                write_reg(i[14:0], 32'hffff_ffff);
            end
        end
        write_reg(15'h0021, 32'hffff_ffff);
        write_reg(15'h1001, 32'hffff_ffff);
        write_reg(15'h7fe4, 32'hffff_ffff);
        write_reg(15'h0fe1, 32'hffff_ffff);
        expect_reg(15'h00, 32'h4653_4930, "ID after writes");
        expect_reg(15'h02, 32'h0, "STATUS after writes");
        expect_reg(15'h01, 32'h2, "CTRL after stray writes");
        expect_reg(15'h04, 32'haa, "IRQ_EN after stray writes");
        for (i = 15'h0a; i < 15'h20; i = i + 1) begin
            expect_reg(i[14:0], 32'h0, "status register after writes");
        end
        expect_reg(15'h0020, 32'h0, "unmapped 0x0020");
        expect_reg(15'h0fff, 32'h0, "unmapped 0x0fff");
        expect_reg(15'h1400, 32'h0, "unmapped 0x1400");
        expect_reg(15'h7fff, 32'h0, "unmapped 0x7fff");
        expect_reg(15'h0805, 32'h0, "alias of SCALE");

        // BIST_START is a one-cycle pulse and reads 0
        write_reg(15'h01, 32'h100);
        next_cycle();
        if (bist_pulses != 1) begin
            fail_check($sformatf("%0d BIST_START pulses", bist_pulses));
        end
        expect_reg(15'h01, 32'h0, "CTRL after BIST_START");
        write_reg(15'h01, 32'h0);
        if (bist_pulses != 1) begin
            fail_check("BIST_START pulsed on a write of 0");
        end

        // status inputs
        state = 2'd2;
        frozen = 1'b1;
        bist_done = 1'b1;
        bist_fail = 1'b1;
        dist_valid = 1'b1;
        sweep_count = 16'hbeef;
        spec_sweep = 16'h1234;
        span = 18'h2_abcd;
        span_bad = 1'b1;
        distance[0] = 28'h123_4567;
        distance[1] = 28'hfff_ffff;
        distance[2] = 28'h000_0001;
        distance[3] = 28'h800_0000;
        bist_fail_mask = 8'b1010_0101;
        for (i = 0; i < 8; i = i + 1) begin
            bist_fail_addr[i] = 10'h3c0 ^ i * 37;
        end
        expect_reg(15'h02, 32'hf2, "STATUS fields");
        state = 2'd1;
        dist_valid = 1'b0;
        expect_reg(15'h02, 32'h71, "STATUS state and DIST_VALID");
        dist_valid = 1'b1;
        expect_reg(15'h0a, 32'hbeef, "SWEEP_COUNT");
        expect_reg(15'h0b, 32'h1234, "SPEC_SWEEP");
        expect_reg(15'h0c, 32'h8002_abcd, "SPAN");
        expect_reg(15'h0d, 32'h8123_4567, "DIST0");
        expect_reg(15'h0e, 32'h8fff_ffff, "DIST1");
        expect_reg(15'h0f, 32'h8000_0001, "DIST2");
        expect_reg(15'h10, 32'h8800_0000, "DIST3");
        dist_valid = 1'b0;
        expect_reg(15'h10, 32'h0800_0000, "DIST3 invalid");
        expect_reg(15'h11, 32'ha5, "BIST_FAIL");
        for (i = 0; i < 8; i = i + 1) begin
            expect_reg(15'h12 + i, {bist_fail_mask[i], 21'd0, 10'h3c0 ^ i[9:0] * 10'd37}, "BIST_ADDR");
        end

        // events: set, interrupt, clear by writing 1, set wins over a clear
        span_bad = 1'b0;
        write_reg(15'h04, 32'hff);
        for (i = 0; i < 7; i = i + 1) begin
            events_in = 7'd1 << i;
            next_cycle();
            events_in = 7'd0;
            next_cycle();
            if (!irq) begin
                fail_check($sformatf("no irq for event %0d", i));
            end
            expect_reg(15'h03, 32'd1 << i, "EVENTS single");
            write_reg(15'h03, 32'd1 << i);
            next_cycle();
            if (irq) begin
                fail_check($sformatf("irq stays after clearing event %0d", i));
            end
        end
        events_in = 7'h7f;
        next_cycle();
        events_in = 7'd0;
        write_reg(15'h04, 32'h0);
        next_cycle();
        if (irq) begin
            fail_check("irq with every enable clear");
        end
        write_reg(15'h04, 32'h40);
        next_cycle();
        if (!irq) begin
            fail_check("irq for an enabled pending event");
        end
        write_reg(15'h03, 32'h0f);
        expect_reg(15'h03, 32'h70, "EVENTS partial clear");
        events_in = 7'h21;
        wr_valid = 1'b1;
        wr_addr = 15'h03;
        wr_data = 32'hffff_ffff;
        next_cycle();
        wr_valid = 1'b0;
        events_in = 7'd0;
        expect_reg(15'h03, 32'h21, "event set in the cycle of its clear");
        write_reg(15'h03, 32'h21);
        expect_reg(15'h03, 32'h0, "EVENTS cleared");
        next_cycle();
        if (irq) begin
            fail_check("irq with no event");
        end

        // SPAN_BAD comes with SWEEP_DONE while the span is bad, and with no other event
        write_reg(15'h04, 32'h80);
        span_bad = 1'b1;
        events_in = 7'h7e;
        next_cycle();
        events_in = 7'd0;
        repeat (2) next_cycle();
        if (irq) begin
            fail_check("irq for SPAN_BAD without SWEEP_DONE");
        end
        expect_reg(15'h03, 32'h7e, "EVENTS with a bad span and no SWEEP_DONE");
        write_reg(15'h03, 32'hff);
        events_in = 7'h01;
        next_cycle();
        events_in = 7'd0;
        span_bad = 1'b0;
        next_cycle();
        if (!irq) begin
            fail_check("no irq for SPAN_BAD");
        end
        expect_reg(15'h03, 32'h81, "SWEEP_DONE with a bad span");
        write_reg(15'h04, 32'h7f);
        next_cycle();
        if (!irq) begin
            fail_check("no irq for SWEEP_DONE with SPAN_BAD");
        end
        write_reg(15'h03, 32'h01);
        next_cycle();
        if (irq) begin
            fail_check("irq for SPAN_BAD with IRQ_EN bit 7 clear");
        end
        expect_reg(15'h03, 32'h80, "SPAN_BAD left pending");
        events_in = 7'h01;
        next_cycle();
        events_in = 7'd0;
        expect_reg(15'h03, 32'h81, "SPAN_BAD kept by a good span");
        write_reg(15'h04, 32'h80);
        write_reg(15'h03, 32'h01);
        next_cycle();
        if (!irq) begin
            fail_check("no irq for a pending SPAN_BAD");
        end
        write_reg(15'h03, 32'h80);
        if (!irq) begin
            fail_check("irq fell in the cycle of the clear");
        end
        next_cycle();
        if (irq) begin
            fail_check("irq stays after clearing SPAN_BAD");
        end
        expect_reg(15'h03, 32'h0, "SPAN_BAD cleared");
        span_bad = 1'b1;
        events_in = 7'h01;
        wr_valid = 1'b1;
        wr_addr = 15'h03;
        wr_data = 32'h0000_0080;
        next_cycle();
        wr_valid = 1'b0;
        events_in = 7'd0;
        span_bad = 1'b0;
        expect_reg(15'h03, 32'h81, "SPAN_BAD set in the cycle of its clear");
        span_bad = 1'b1;
        write_reg(15'h03, 32'hff);
        expect_reg(15'h03, 32'h0, "EVENTS cleared with a bad span held");
        span_bad = 1'b0;

        // spectrum reads go to the host port, but not during BIST
        state = 2'd0;
        for (i = 0; i < 40; i = i + 1) begin
            pattern = $urandom_range(1023, 0);
            expect_reg(15'h1000 + pattern[9:0], spectrum_word(pattern[9:0]), "spectrum word");
        end
        expect_reg(15'h1000, spectrum_word(10'd0), "spectrum first word");
        expect_reg(15'h13ff, spectrum_word(10'h3ff), "spectrum last word");
        state = 2'd3;
        spectrum_before = spectrum_requests;
        expect_reg(15'h1200, 32'h0, "spectrum read during BIST");
        if (spectrum_requests != spectrum_before) begin
            fail_check("spectrum read reached the buffers during BIST");
        end
        state = 2'd0;
        if (spectrum_requests != 42) begin
            fail_check($sformatf("%0d spectrum requests", spectrum_requests));
        end
        if (acks != requests) begin
            fail_check($sformatf("%0d acknowledges for %0d reads", acks, requests));
        end

        // reset returns every register, and clears a pending SPAN_BAD
        span_bad = 1'b1;
        events_in = 7'h01;
        next_cycle();
        events_in = 7'd0;
        span_bad = 1'b0;
        write_reg(15'h04, 32'h80);
        next_cycle();
        if (!irq) begin
            fail_check("no irq for SPAN_BAD before reset");
        end
        rst_n = 1'b0;
        next_cycle();
        rst_n = 1'b1;
        next_cycle();
        expect_reg(15'h03, 32'h0, "EVENTS after reset");
        if (irq) begin
            fail_check("irq after reset");
        end
        expect_reg(15'h04, 32'hff, "IRQ_EN after reset");
        expect_reg(15'h05, 32'h4000, "GRID_STEP after reset");
        expect_reg(15'h01, 32'h0, "CTRL after reset");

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
