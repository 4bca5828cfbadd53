`timescale 1ns / 1ps

module xcheck_tb;

    localparam real CORE_PERIOD = 8.68;
    localparam real ADC_PERIOD = 17.36;
    localparam real SPI_PERIOD = 50.0;
    localparam int RESET_CYCLES = 8;
    localparam int CHECK_CYCLES = 500;
    localparam logic [31:0] ID_VALUE = 32'h4653_4930;

    logic        clk_core = 1'b0;
    logic        rst_n = 1'b1;
    logic        adc_clk = 1'b0;
    logic [11:0] adc_data = '0;
    logic        adc_frame = 1'b0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;

    wire  [13:0] east_data;
    wire         east_valid;
    wire         east_clk;
    wire         spi_miso;
    wire         irq;
    wire         bist_done;
    wire         bist_fail;

    fsi_core dut (
        .clk_core    (clk_core),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .adc_clk     (adc_clk),
        .adc_data    (adc_data),
        .adc_frame   (adc_frame),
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

    always #(CORE_PERIOD / 2) clk_core = !clk_core;

    // the ADC clock starts off the core edges, as it is asynchronous
    initial begin
        #3.1;
        forever #(ADC_PERIOD / 2) adc_clk = !adc_clk;
    end

    // ADC words with the frame bit on slot 0
    logic [2:0] slot = '0;
    always @(negedge adc_clk) begin
        slot <= slot + 3'd1;
        adc_frame <= (slot == 3'd7);
        adc_data <= adc_data + 12'd37;
    end

    // control outputs on every falling core edge, from the second cycle of reset on
    int checked = 0;
    int unknown = 0;
    bit checking = 1'b0;
    always @(negedge clk_core) begin
        if (checking) begin
            checked++;
            if ($isunknown({east_valid, east_clk, irq, bist_done, bist_fail, spi_miso})) begin
                unknown++;
                if (unknown <= 10)
                    $display("xcheck: cycle %0d east_valid=%b east_clk=%b irq=%b bist_done=%b bist_fail=%b spi_miso=%b",
                             checked, east_valid, east_clk, irq, bist_done, bist_fail, spi_miso);
            end
        end
    end

    // mode 0 frame: data out on the falling edge, sampled on the rising one
    task automatic spi_frame(input logic [55:0] frame_out, output logic [55:0] frame_in);
        spi_cs_n = 1'b0;
        #(SPI_PERIOD);
        for (int bit_index = 55; bit_index >= 0; bit_index--) begin
            spi_mosi = frame_out[bit_index];
            #(SPI_PERIOD / 2);
            spi_sclk = 1'b1;
            frame_in[bit_index] = spi_miso;
            #(SPI_PERIOD / 2);
            spi_sclk = 1'b0;
        end
        #(SPI_PERIOD);
        spi_cs_n = 1'b1;
    endtask

    logic [55:0] spi_in;
    initial begin
        #1;
        rst_n = 1'b0;
        repeat (2) @(posedge clk_core);
        checking = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk_core);
        #1;
        rst_n = 1'b1;

        // read ID: command, address 0, dummy byte, one word
        repeat (40) @(posedge clk_core);
        spi_frame({1'b1, 15'h0000, 8'h00, 32'h0}, spi_in);

        while (checked < CHECK_CYCLES)
            @(posedge clk_core);

        $display("xcheck: %0d cycles checked, %0d with an unknown control output", checked, unknown);
        $display("xcheck: ID read as %h", spi_in[31:0]);
        if (unknown != 0 || spi_in[31:0] !== ID_VALUE)
            $error("xcheck: FAIL");
        else
            $display("xcheck: PASS");
        $finish;
    end

    initial begin
        #(CORE_PERIOD * (CHECK_CYCLES + 200));
        $error("xcheck: watchdog");
        $finish;
    end

endmodule
