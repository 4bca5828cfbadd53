`timescale 1ns / 1ps

module scan_sim_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD = 40.0;
    localparam int MARGIN = 64;
    localparam int MAX_BITS = 4096;

    logic       clk_core = 1'b0;
    logic       rst_n = 1'b1;
    logic       scan_en = 1'b0;
    logic [7:0] scan_in = '0;

    wire [13:0] east_data;
    wire        east_valid;
    wire        east_clk;
    wire        spi_miso;
    wire        irq;
    wire        bist_done;
    wire        bist_fail;

    fsi_core dut (
        .clk_core    (clk_core),
        .rst_n       (rst_n),
        .test_mode   (1'b1),
        .scan_en     (scan_en),
        .adc_clk     (1'b0),
        .adc_data    ({4'd0, scan_in}),
        .adc_frame   (1'b0),
        .sweep_start (1'b0),
        .east_data   (east_data),
        .east_valid  (east_valid),
        .east_clk    (east_clk),
        .spi_sclk    (1'b0),
        .spi_cs_n    (1'b1),
        .spi_mosi    (1'b0),
        .spi_miso    (spi_miso),
        .irq         (irq),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail)
    );

    always #(PERIOD / 2) clk_core = !clk_core;

    int length [CHAINS];
    int latency [CHAINS];
    int invert [CHAINS];
    logic [MAX_BITS-1:0] masked [CHAINS];
    logic [7:0] load_bits [MAX_BITS];
    logic [7:0] unload_bits [MAX_BITS];
    logic [7:0] load_seen [MAX_BITS];
    logic [7:0] unload_seen [MAX_BITS];

    // one scan cycle: look at the outputs, then drive the next bits
    task automatic scan_cycle(input logic [7:0] bits, output logic [7:0] seen);
        @(posedge clk_core);
        #2;
        seen = east_data[7:0];
        scan_in = bits;
    endtask

    int longest;
    int load_count;
    int unload_count;
    int failures = 0;
    int load_good;
    int captured_unknown;
    int captured_masked;
    int captured_changed;
    int unload_good;
    logic expected;
    string verdict;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
                || !$value$plusargs($sformatf("latency%0d=%%d", chain), latency[chain])
                || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])
                || !$value$plusargs($sformatf("masked%0d=%%h", chain), masked[chain]))
                $fatal(1, "scan_sim: chain %0d lacks its length, latency, inversion or mask", chain);
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            longest = (latency[chain] > longest) ? latency[chain] : longest;
        load_count = longest + MARGIN;
        unload_count = longest + MARGIN;
        if (unload_count >= MAX_BITS)
            $fatal(1, "scan_sim: chains of %0d cycles do not fit the bench", longest);
        for (int index = 0; index <= load_count; index++) begin
            load_bits[index] = 8'($urandom);
            unload_bits[index] = 8'($urandom);
        end

        // reset goes straight to the flops in test mode
        rst_n = 1'b0;
        repeat (2) @(posedge clk_core);
        #2;
        rst_n = 1'b1;

        // load
        scan_en = 1'b1;
        for (int index = 0; index < load_count; index++)
            scan_cycle(load_bits[index], load_seen[index]);

        // one capture edge
        @(posedge clk_core);
        #2;
        scan_en = 1'b0;
        scan_in = load_bits[load_count];
        @(posedge clk_core);
        #2;
        scan_en = 1'b1;
        scan_in = unload_bits[0];

        // unload, with new bits behind the captured ones
        unload_seen[0] = east_data[7:0];
        for (int index = 1; index < unload_count; index++)
            scan_cycle(unload_bits[index], unload_seen[index]);

        $display("scan_sim: %5s %6s %6s %9s %9s %6s %8s %9s  %s", "chain", "length", "shift", "load", "captured", "macro", "changed",
                 "unload", "result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            load_good = 0;
            for (int index = latency[chain]; index < load_count; index++)
                if (load_seen[index][chain] === (load_bits[index - latency[chain]][chain] ^ invert[chain][0]))
                    load_good++;

            captured_unknown = 0;
            captured_masked = 0;
            captured_changed = 0;
            for (int index = 0; index < latency[chain]; index++) begin
                // read data of a macro is unknown where shift wrote unknown words into it
                if (masked[chain][index])
                    captured_masked++;
                else if ($isunknown(unload_seen[index][chain]))
                    captured_unknown++;
                // without the capture edge the load would have gone on shifting
                expected = load_bits[load_count + 1 + index - latency[chain]][chain] ^ invert[chain][0];
                if (unload_seen[index][chain] !== expected)
                    captured_changed++;
            end

            unload_good = 0;
            for (int index = latency[chain]; index < unload_count; index++)
                if (unload_seen[index][chain] === (unload_bits[index - latency[chain]][chain] ^ invert[chain][0]))
                    unload_good++;

            verdict = "pass";
            if (load_good != load_count - latency[chain] || captured_unknown != 0 || unload_good != unload_count - latency[chain]) begin
                verdict = "FAIL";
                failures++;
            end
            $display("scan_sim: %5d %6d %6d %4d/%4d %4d/%4d %6d %8d %4d/%4d  %s", chain, length[chain], latency[chain],
                     load_good, load_count - latency[chain],
                     latency[chain] - captured_masked - captured_unknown, latency[chain] - captured_masked,
                     captured_masked, captured_changed, unload_good, unload_count - latency[chain], verdict);
        end

        if (failures != 0)
            $error("scan_sim: FAIL, %0d of %0d chains", failures, CHAINS);
        else
            $display("scan_sim: PASS");
        $finish;
    end

    initial begin
        #(PERIOD * 3 * MAX_BITS);
        $error("scan_sim: watchdog");
        $finish;
    end

endmodule
