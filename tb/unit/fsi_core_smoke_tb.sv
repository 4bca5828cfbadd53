`timescale 1ns/1ps

module fsi_core_smoke_tb;

    localparam real CORE_HALF = 4.34;
    localparam real ADC_HALF = 8.68;

    reg         clk_core = 1'b0;
    reg         rst_n = 1'b1;
    reg         test_mode = 1'b0;
    reg         scan_en = 1'b0;
    reg         adc_clk = 1'b0;
    reg  [11:0] adc_data = 12'd0;
    reg         adc_frame = 1'b0;
    reg         sweep_start = 1'b0;
    reg         spi_sclk = 1'b0;
    reg         spi_cs_n = 1'b1;
    reg         spi_mosi = 1'b0;

    wire [13:0] east_data;
    wire        east_valid;
    wire        east_clk;
    wire        spi_miso;
    wire        irq;
    wire        bist_done;
    wire        bist_fail;

    integer     errors = 0;
    integer     host_count = 0;
    reg  [13:0] host_words [0:255];
    reg         host_valid [0:255];

    always #(CORE_HALF) clk_core = ~clk_core;

    initial begin
        #3.1;
        forever #(ADC_HALF) adc_clk = ~adc_clk;
    end

    fsi_core dut (
        .clk_core    (clk_core),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .adc_clk     (adc_clk),
        .adc_data    (adc_data),
        .adc_frame   (adc_frame),
        .sweep_start (sweep_start),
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

    task automatic fail(input string text);
        begin
            errors = errors + 1;
            $display("BENCH FAIL at %0t: %s", $time, text);
        end
    endtask

    // forwarded clock and slot phase
    reg east_clk_before;
    reg slot_before;
    reg running_before;
    always @(posedge clk_core) begin
        east_clk_before = east_clk;
        slot_before = dut.east_slot;
        running_before = rst_n && dut.rst_n_core;
        #0.1;
        if (running_before) begin
            if (east_clk === east_clk_before)
                fail("east_clk did not toggle at a core edge");
            if (slot_before !== !east_clk_before)
                fail("east_slot is not high in the cycle that ends with east_clk rising");
        end
    end

    // the pads change only a quarter period after east_clk rises
    reg [14:0] last_pads = 15'd0;
    always @(east_data or east_valid) begin
        if (dut.rst_n_core && {east_valid, east_data} != last_pads) begin
            if (!(clk_core == 1'b0 && east_clk == 1'b1))
                fail("east outputs changed away from an east_q90 rising edge");
        end
        last_pads = {east_valid, east_data};
    end

    // host samples
    always @(posedge east_clk) begin
        if (!east_valid && east_data != 14'd0)
            fail("east_data is not zero between words");
        if (host_count < 256) begin
            host_words[host_count] = east_data;
            host_valid[host_count] = east_valid;
        end
        host_count = host_count + 1;
    end

    task automatic check_outputs_known;
        begin
            if ($isunknown({east_data, east_valid, east_clk, spi_miso, irq, bist_done, bist_fail}))
                fail("an output is unknown after reset");
        end
    endtask

    integer first;
    integer index;
    integer watchdog;

    initial begin
        // reset
        #1 rst_n = 1'b0;
        repeat (10) @(posedge clk_core);
        #0.1;
        if (east_clk !== 1'b0 || east_valid !== 1'b0 || east_data !== 14'd0)
            fail("east outputs not at rest during reset");
        @(negedge clk_core);
        rst_n = 1'b1;
        repeat (20) @(posedge clk_core);
        check_outputs_known;
        if (host_count == 0)
            fail("east_clk never rose after reset");

        // idle stream
        first = host_count;
        repeat (40) @(posedge clk_core);
        for (index = first; index < host_count; index = index + 1) begin
            if (host_valid[index])
                fail("east_valid high with no word");
        end

        // short trailer through the east port of the core
        @(negedge clk_core);
        force dut.trailer_number = 16'h0135;
        force dut.trailer_short = 1'b1;
        force dut.trailer_req = 1'b1;
        @(negedge clk_core);
        release dut.trailer_req;
        release dut.trailer_short;
        first = host_count;
        repeat (40) @(posedge clk_core);
        release dut.trailer_number;
        while (first < host_count && !host_valid[first])
            first = first + 1;
        if (host_words[first] !== 14'h2000)
            fail($sformatf("trailer header %h", host_words[first]));
        if (host_words[first + 1] !== {10'h135, 4'b0010})
            fail($sformatf("trailer status %h", host_words[first + 1]));
        for (index = first; index < first + 12; index = index + 1) begin
            if (!host_valid[index])
                fail("trailer words not in consecutive slots");
            if (index >= first + 2 && host_words[index] !== 14'd0)
                fail("short trailer carries a nonzero result");
        end
        if (host_valid[first + 12])
            fail("east_valid high after the trailer");
        check_outputs_known;

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        for (watchdog = 0; watchdog < 5000; watchdog = watchdog + 1)
            @(posedge clk_core);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
