`timescale 1ns/1ps

module east_port_tb;

    localparam real HALF_PERIOD = 4.34;

    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         stream_valid = 1'b0;
    reg  [13:0] stream_word = 14'd0;
    reg         trailer_req = 1'b0;
    reg         trailer_short = 1'b0;
    reg  [9:0]  trailer_number = 10'd0;
    reg  [17:0] span = 18'd0;
    reg         span_bad = 1'b0;
    reg  [27:0] dist0 = 28'd0;
    reg  [27:0] dist1 = 28'd0;
    reg  [27:0] dist2 = 28'd0;
    reg  [27:0] dist3 = 28'd0;
    reg         dist_valid = 1'b0;

    wire        east_div_source;
    wire        east_q90_source;
    wire        east_slot;
    wire        trailer_sent;
    wire [13:0] east_data;
    wire        east_valid;

    integer     errors = 0;
    integer     sent_count = 0;
    integer     host_count = 0;
    reg  [13:0] host_words [0:255];
    reg         host_valid [0:255];

    always #(HALF_PERIOD) clk = ~clk;

    east_port dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .clk_east        (east_q90_source),
        .east_div_source (east_div_source),
        .east_q90_source (east_q90_source),
        .east_slot       (east_slot),
        .stream_valid    (stream_valid),
        .stream_word     (stream_word),
        .trailer_req     (trailer_req),
        .trailer_short   (trailer_short),
        .trailer_number  (trailer_number),
        .span            (span),
        .span_bad        (span_bad),
        .dist0           (dist0),
        .dist1           (dist1),
        .dist2           (dist2),
        .dist3           (dist3),
        .dist_valid      (dist_valid),
        .trailer_sent    (trailer_sent),
        .east_data       (east_data),
        .east_valid      (east_valid)
    );

    task automatic fail(input string text);
        begin
            errors = errors + 1;
            $display("BENCH FAIL at %0t: %s", $time, text);
        end
    endtask

    // clock and slot phase
    reg div_before;
    reg slot_before;
    always @(posedge clk) begin
        div_before = east_div_source;
        slot_before = east_slot;
        #0.1;
        if (rst_n) begin
            if (east_div_source == div_before)
                fail("east_div did not toggle at a core edge");
            if (slot_before != !div_before)
                fail("east_slot is not high in the cycle that ends with east_div rising");
        end
    end

    always @(negedge clk) begin
        #0.1;
        if (rst_n && east_q90_source != east_div_source)
            fail("east_q90 does not follow east_div half a core cycle later");
    end

    // the pads may change only at east_q90 rising, a quarter period after east_clk
    reg  [14:0] last_pads = 15'd0;
    always @(east_data or east_valid) begin
        if (rst_n && {east_valid, east_data} != last_pads) begin
            if (!(clk == 1'b0 && east_q90_source == 1'b1 && east_div_source == 1'b1))
                fail("east outputs changed away from an east_q90 rising edge");
        end
        last_pads = {east_valid, east_data};
    end

    // the host samples on east_clk rising edges
    always @(posedge east_div_source) begin
        if (!east_valid && east_data != 14'd0)
            fail("east_data is not zero between words");
        if (host_count < 256) begin
            host_words[host_count] = east_data;
            host_valid[host_count] = east_valid;
        end
        host_count = host_count + 1;
    end

    always @(posedge clk) begin
        if (trailer_sent)
            sent_count = sent_count + 1;
    end

    task automatic wait_slot;
        begin
            @(negedge clk);
            while (!east_slot)
                @(negedge clk);
        end
    endtask

    task automatic check_word(input integer index, input [13:0] expected, input string what);
        begin
            if (!host_valid[index])
                fail($sformatf("%s: east_valid low", what));
            else if (host_words[index] !== expected)
                fail($sformatf("%s: got %h, expected %h", what, host_words[index], expected));
        end
    endtask

    task automatic check_trailer(input integer first, input [13:0] status,
                                 input [27:0] span_word, input [27:0] d0, input [27:0] d1,
                                 input [27:0] d2, input [27:0] d3);
        begin
            check_word(first, 14'h2000, "trailer header");
            check_word(first + 1, status, "trailer status");
            check_word(first + 2, span_word[27:14], "span high");
            check_word(first + 3, span_word[13:0], "span low");
            check_word(first + 4, d0[27:14], "distance 0 high");
            check_word(first + 5, d0[13:0], "distance 0 low");
            check_word(first + 6, d1[27:14], "distance 1 high");
            check_word(first + 7, d1[13:0], "distance 1 low");
            check_word(first + 8, d2[27:14], "distance 2 high");
            check_word(first + 9, d2[13:0], "distance 2 low");
            check_word(first + 10, d3[27:14], "distance 3 high");
            check_word(first + 11, d3[13:0], "distance 3 low");
            if (host_valid[first + 12])
                fail("east_valid high after the twelfth trailer word");
        end
    endtask

    integer first;
    integer watchdog;

    initial begin
        // reset
        #1 rst_n = 1'b0;
        repeat (5) @(posedge clk);
        if (east_div_source !== 1'b0 || east_valid !== 1'b0 || east_data !== 14'd0)
            fail("outputs not at rest during reset");
        @(negedge clk);
        rst_n = 1'b1;
        repeat (8) @(posedge clk);

        // stream words in two consecutive slots
        wait_slot;
        first = host_count + 1;
        stream_valid = 1'b1;
        stream_word = 14'h1abc;
        wait_slot;
        stream_word = 14'h2001;
        wait_slot;
        stream_valid = 1'b0;
        stream_word = 14'h3fff;
        repeat (6) @(posedge clk);
        check_word(first, 14'h1abc, "first stream word");
        check_word(first + 1, 14'h2001, "second stream word");
        if (host_valid[first + 2] || host_words[first + 2] != 14'd0)
            fail("a word without stream_valid reached the pads");

        // trailer of a processed sweep
        trailer_number = 10'h2a5;
        span = 18'h2_b3c4;
        span_bad = 1'b1;
        dist0 = 28'h123_4567;
        dist1 = 28'hfed_cba9;
        dist2 = 28'h000_0001;
        dist3 = 28'h800_0000;
        dist_valid = 1'b1;
        @(negedge clk);
        trailer_req = 1'b1;
        @(negedge clk);
        trailer_req = 1'b0;
        trailer_number = 10'h3ff;
        first = host_count;
        while (host_count < first + 20)
            @(posedge clk);
        while (!host_valid[first])
            first = first + 1;
        check_trailer(first, {10'h2a5, 1'b0, 1'b1, 1'b0, 1'b1}, {10'd0, 18'h2_b3c4},
                      28'h123_4567, 28'hfed_cba9, 28'h000_0001, 28'h800_0000);
        if (sent_count != 1)
            fail("trailer_sent did not pulse once");

        // trailer of a short sweep
        trailer_number = 10'h013;
        @(negedge clk);
        trailer_short = 1'b1;
        trailer_req = 1'b1;
        @(negedge clk);
        trailer_req = 1'b0;
        trailer_short = 1'b0;
        first = host_count;
        while (host_count < first + 20)
            @(posedge clk);
        while (!host_valid[first])
            first = first + 1;
        check_trailer(first, {10'h013, 1'b0, 1'b0, 1'b1, 1'b0}, 28'd0, 28'd0, 28'd0, 28'd0, 28'd0);
        if (sent_count != 2)
            fail("trailer_sent did not pulse for the short sweep");

        // a stream word that meets the trailer trips the assertion
        if ($test$plusargs("overlap")) begin
            @(negedge clk);
            trailer_req = 1'b1;
            @(negedge clk);
            trailer_req = 1'b0;
            wait_slot;
            wait_slot;
            stream_valid = 1'b1;
            wait_slot;
            stream_valid = 1'b0;
            repeat (4) @(posedge clk);
        end

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        for (watchdog = 0; watchdog < 2000; watchdog = watchdog + 1)
            @(posedge clk);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
