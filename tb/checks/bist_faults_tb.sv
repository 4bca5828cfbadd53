`timescale 1ns / 1ps

module bist_faults_tb;

    localparam real CORE_PERIOD = 8.68;
    localparam real ADC_PERIOD = 17.36;
    localparam real SPI_PERIOD = 50.0;
    localparam int  CTRL = 'h01;
    localparam int  STATUS = 'h02;
    localparam int  EVENTS = 'h03;
    localparam int  BIST_FAIL = 'h11;
    localparam int  BIST_ADDR0 = 'h12;

    logic        clk_core = 1'b0;
    logic        rst_n = 1'b1;
    logic        test_mode = 1'b1;
    logic        adc_clk = 1'b0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    bit          clocks_on = 1'b0;

    wire  [13:0] east_data;
    wire         east_valid;
    wire         east_clk;
    wire         spi_miso;
    wire         irq;
    wire         bist_done;
    wire         bist_fail;

    radome_fsi dut (
        .clk_core    (clk_core),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (1'b0),
        .adc_clk     (adc_clk),
        .adc_data    (12'd0),
        .adc_frame   (1'b0),
        .sweep_start (1'b0),
        .east_data   (east_data),
        .east_valid  (east_valid),
        .east_clk    (east_clk),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .irq         (irq),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail)
    );

    // clocks start once reset has reached every flop
    initial begin
        wait (clocks_on);
        forever #(CORE_PERIOD / 2) clk_core = !clk_core;
    end

    initial begin
        wait (clocks_on);
        #3.1;
        forever #(ADC_PERIOD / 2) adc_clk = !adc_clk;
    end

    int cycle = 0;
    always @(posedge clk_core)
        cycle++;

    // the specification's bound, lowered only to show the check stopping a run
    int bist_limit = 20000;
    initial
        void'($value$plusargs("bist_limit=%d", bist_limit));

    int last_rise = 0;

    // mode 0, MSB first, sampled by the host on rising edges
    task automatic spi_transfer(input bit read, input int address, input int words,
                                input logic [31:0] data_out [], output logic [31:0] data_in []);
        logic [23:0] head;
        int          bits;
        logic [31:0] word;

        head = {read, address[14:0], 8'h00};
        bits = read ? 24 : 16;
        data_in = new[words];
        spi_cs_n = 1'b0;
        #(SPI_PERIOD);
        for (int index = 0; index < bits; index++) begin
            spi_mosi = head[23 - index];
            #(SPI_PERIOD / 2) spi_sclk = 1'b1;
            #(SPI_PERIOD / 2) spi_sclk = 1'b0;
        end
        for (int index = 0; index < words; index++) begin
            word = read ? 32'd0 : data_out[index];
            for (int bit_index = 31; bit_index >= 0; bit_index--) begin
                spi_mosi = word[bit_index];
                #(SPI_PERIOD / 2) spi_sclk = 1'b1;
                last_rise = cycle;
                data_in[index][bit_index] = spi_miso;
                #(SPI_PERIOD / 2) spi_sclk = 1'b0;
            end
        end
        #(SPI_PERIOD);
        spi_cs_n = 1'b1;
        #(2 * SPI_PERIOD);
    endtask

    task automatic write_register(input int address, input logic [31:0] value);
        logic [31:0] words [];
        logic [31:0] unused [];
        words = new[1];
        words[0] = value;
        spi_transfer(1'b0, address, 1, words, unused);
    endtask

    task automatic read_registers(input int address, input int count, output logic [31:0] values []);
        logic [31:0] none [];
        spi_transfer(1'b1, address, count, none, values);
    endtask

    // expectation: +expect=clean or +expect=NAME:ADDRESS:PORT
    localparam string MACRO_NAMES [8] = '{"u_rec0", "u_rec1", "u_rec2", "u_rec3",
                                          "u_wb0", "u_wb1", "u_spec0", "u_spec1"};
    int          expect_macro = -1;
    logic [31:0] expect_addr [8];
    int          errors = 0;

    function automatic int parse_number(string text);
        if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X"))
            return text.substr(2, text.len() - 1).atohex();
        return text.atoi();
    endfunction

    task automatic read_expectation();
        string spec;
        string fields [$];
        int    start;

        for (int macro = 0; macro < 8; macro++)
            expect_addr[macro] = 32'd0;
        if (!$value$plusargs("expect=%s", spec))
            $fatal(1, "bist_faults: no +expect given");
        if (spec == "clean")
            return;
        start = 0;
        for (int index = 0; index <= spec.len(); index++) begin
            if (index == spec.len() || spec[index] == ":") begin
                fields.push_back(spec.substr(start, index - 1));
                start = index + 1;
            end
        end
        if (fields.size() != 3 || (fields[2] != "A" && fields[2] != "B"))
            $fatal(1, "bist_faults: cannot read +expect=%s", spec);
        for (int macro = 0; macro < 8; macro++)
            if (fields[0] == MACRO_NAMES[macro])
                expect_macro = macro;
        if (expect_macro < 0)
            $fatal(1, "bist_faults: no macro named %s", fields[0]);
        expect_addr[expect_macro] = 32'h8000_0000 | (fields[2] == "B" ? 32'h200 : 32'h0)
                                    | (parse_number(fields[1]) & 32'h1FF);
    endtask

    task automatic compare(input string what, input logic [31:0] seen, input logic [31:0] wanted);
        if (seen !== wanted) begin
            errors++;
            $display("bist_faults: %s read %h, expected %h", what, seen, wanted);
        end
    endtask

    logic [31:0] values [];
    int          start_cycle;
    int          run_cycles;
    logic [7:0]  expect_mask;

    initial begin
        read_expectation();
        expect_mask = expect_macro < 0 ? 8'd0 : 8'd1 << expect_macro;

        // the first reset edge in test mode reaches every flop straight from rst_n
        #1 rst_n = 1'b0;
        #2 test_mode = 1'b0;
        #2 clocks_on = 1'b1;
        repeat (20) @(posedge clk_core);
        #1 rst_n = 1'b1;
        repeat (50) @(posedge clk_core);

        write_register(CTRL, 32'h0000_0100);
        start_cycle = last_rise;
        fork
            begin
                wait (bist_done === 1'b1);
                run_cycles = cycle - start_cycle;
            end
            begin
                repeat (bist_limit) @(posedge clk_core);
                $display("bist_faults: RESULT %s no_end cycles>%0d", expect_macro < 0 ? "clean" : MACRO_NAMES[expect_macro], bist_limit);
                $error("bist_faults: FAIL, bist_done not raised within %0d cycles", bist_limit);
                $finish;
            end
        join_any
        disable fork;
        repeat (4) @(posedge clk_core);

        if (bist_fail !== (expect_mask != 0)) begin
            errors++;
            $display("bist_faults: bist_fail pin is %b", bist_fail);
        end

        read_registers(BIST_FAIL, 9, values);
        compare("BIST_FAIL", values[0], {24'd0, expect_mask});
        for (int macro = 0; macro < 8; macro++)
            compare($sformatf("BIST_ADDR%0d (%s)", macro, MACRO_NAMES[macro]), values[macro + 1], expect_addr[macro]);
        $display("bist_faults: RESULT fail_mask=%02h addr=%h %h %h %h %h %h %h %h cycles=%0d",
                 values[0][7:0], values[1], values[2], values[3], values[4], values[5], values[6],
                 values[7], values[8], run_cycles);

        read_registers(STATUS, 2, values);
        compare("STATUS", values[0] & 32'h63, {25'd0, expect_mask != 0, 1'b1, 5'd0});
        compare("EVENTS.BIST_END", values[1] & 32'h2, 32'h2);

        $display("bist_faults: bist_cycles %0d", run_cycles);
        if (errors != 0)
            $error("bist_faults: FAIL, %0d wrong results", errors);
        else
            $display("bist_faults: PASS");
        $finish;
    end

    initial begin
        #1;
        #(CORE_PERIOD * (bist_limit + 4000));
        $error("bist_faults: FAIL, watchdog");
        $finish;
    end

endmodule
