`timescale 1ns / 1ps

module grid_check_tb;

    localparam real   CORE_PERIOD = 8.68;
    localparam real   ADC_PERIOD = 17.36;
    localparam real   SPI_PERIOD = 50.0;
    localparam string CASE_DIR = "tests/cases/smoke/";
    localparam int    ADC_WORDS = 30096;
    localparam int    SWEEP_FRAME = 8;
    localparam int    MIN_CROSSINGS = 1000;

    logic        clk_core = 1'b0;
    logic        rst_n = 1'b1;
    logic        test_mode = 1'b1;
    logic        adc_clk = 1'b0;
    logic [11:0] adc_data = '0;
    logic        adc_frame = 1'b0;
    logic        sweep_start = 1'b0;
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

    // phase_grid's inputs and state, by name in the RTL or the netlist
    wire               phase_valid;
    wire               phase_first;
    wire        [15:0] phase_step;
    wire        [15:0] step;
    wire        [31:0] acc;
    wire        [31:0] grid;
    wire        [10:0] index;

    grid_probes u_probes (
        .phase_valid (phase_valid),
        .phase_first (phase_first),
        .phase_step  (phase_step),
        .step        (step),
        .acc         (acc),
        .grid        (grid),
        .index       (index)
    );

    initial begin
        wait (clocks_on);
        forever #(CORE_PERIOD / 2) clk_core = !clk_core;
    end

    initial begin
        wait (clocks_on);
        #3.1;
        forever #(ADC_PERIOD / 2) adc_clk = !adc_clk;
    end

    task automatic write_register(input int address, input logic [31:0] value);
        logic [47:0] frame;
        frame = {1'b0, address[14:0], value};
        spi_cs_n = 1'b0;
        #(SPI_PERIOD);
        for (int index = 47; index >= 0; index--) begin
            spi_mosi = frame[index];
            #(SPI_PERIOD / 2) spi_sclk = 1'b1;
            #(SPI_PERIOD / 2) spi_sclk = 1'b0;
        end
        #(SPI_PERIOD);
        spi_cs_n = 1'b1;
        #(2 * SPI_PERIOD);
    endtask

    // the case's ADC words, 4 ns after each rising edge, and sweep_start during frame SWEEP_FRAME
    logic [11:0] adc_words [ADC_WORDS];
    bit          adc_done = 1'b0;

    task automatic play_adc();
        for (int word = 0; word < ADC_WORDS; word++) begin
            @(posedge adc_clk);
            #4;
            adc_data = adc_words[word];
            adc_frame = (word % 8) == 0;
            if (word == 8 * SWEEP_FRAME) begin
                #1 sweep_start = 1'b1;
            end
            if (word == 8 * (SWEEP_FRAME + 4))
                sweep_start = 1'b0;
        end
        @(posedge adc_clk);
        #4;
        adc_data = '0;
        adc_frame = 1'b0;
        adc_done = 1'b1;
    endtask

    // reference: the accumulator, grid point and index one cycle on, from the sampled inputs
    logic signed [31:0] ref_acc = '0;
    logic signed [31:0] ref_grid = '0;
    logic        [10:0] ref_index = '0;
    bit                 checking = 1'b0;
    bit                 seen_first = 1'b0;
    int                 cycles = 0;
    int                 evaluated = 0;
    int                 crossings = 0;
    int                 restarts = 0;
    int                 errors = 0;

    always @(negedge clk_core) begin
        logic signed [15:0] delta;
        logic signed [31:0] acc_new;
        logic signed [31:0] step_wide;

        if (checking) begin
            cycles++;
            if ($isunknown({phase_valid, phase_first, phase_step, step, acc, grid, index})) begin
                errors++;
                if (errors <= 10)
                    $display("grid_check: cycle %0d unknown value", cycles);
            end
            else if (acc !== ref_acc || grid !== ref_grid || index !== ref_index) begin
                errors++;
                if (errors <= 10)
                    $display("grid_check: cycle %0d acc %0d grid %0d index %0d, reference %0d %0d %0d",
                             cycles, $signed(acc), $signed(grid), index, ref_acc, ref_grid, ref_index);
            end

            // crossings after point 1023 make no point, which this reference leaves out
            if (ref_index == 11'd1024)
                checking = 1'b0;
        end

        // next state, from this cycle's inputs
        if (checking) begin
            delta = phase_step;
            acc_new = ref_acc + delta;
            step_wide = {16'd0, step};
            if (phase_valid && phase_first) begin
                seen_first = 1'b1;
                ref_acc = '0;
                ref_grid = step_wide;
                ref_index = '0;
            end
            else if (phase_valid && seen_first) begin
                evaluated++;
                if (delta > 0 && ref_acc <= ref_grid && ref_grid < acc_new) begin
                    crossings++;
                    if (ref_grid + step_wide <= acc_new) begin
                        restarts++;
                        ref_grid = acc_new + step_wide;
                    end
                    else
                        ref_grid = ref_grid + step_wide;
                    ref_index = ref_index + 11'd1;
                end
                ref_acc = acc_new;
            end
        end
    end

    initial begin
        $readmemh({CASE_DIR, "adc.hex"}, adc_words);

        #1 rst_n = 1'b0;
        #2 test_mode = 1'b0;
        #2 clocks_on = 1'b1;
        repeat (20) @(posedge clk_core);
        #1 rst_n = 1'b1;
        @(negedge clk_core);
        checking = 1'b1;
        repeat (50) @(posedge clk_core);

        // the case's settings, with ACQ_EN last
        write_register('h05, 32'h0000_4000);
        write_register('h01, 32'h0000_0001);

        fork
            play_adc();
            wait (seen_first && !checking);
        join_any
        disable fork;
        repeat (2) @(posedge clk_core);

        $display("grid_check: %0d cycles compared, %0d phase steps, %0d crossings, %0d grid restarts, %0d mismatches",
                 cycles, evaluated, crossings, restarts, errors);
        if (errors != 0 || crossings < MIN_CROSSINGS || !seen_first)
            $error("grid_check: FAIL");
        else
            $display("grid_check: PASS");
        $finish;
    end

    initial begin
        #1;
        #(2.2 * ADC_PERIOD * ADC_WORDS);
        $error("grid_check: FAIL, watchdog");
        $finish;
    end

endmodule
