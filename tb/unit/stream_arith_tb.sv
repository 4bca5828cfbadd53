`timescale 1ns/1ps

module stream_arith_tb;

    parameter TAPS = 4;
    localparam integer TAIL = TAPS - (TAPS - 1) / 2 - 2;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.34 clk = !clk;

    integer errors = 0;
    integer checked = 0;

    // CORDIC and gas quotient share one sample port, as in the stream path
    reg         sample_live = 1'b0;
    reg         sample_first = 1'b0;
    reg  [2:0]  sample_slot = 3'd0;
    reg  [11:0] sample_data = 12'd0;

    wire        phase_valid;
    wire        phase_first;
    wire [15:0] phase_step;
    wire [13:0] gas_quotient;

    cordic_phase u_cordic (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .sample_live  (sample_live),
        .sample_first (sample_first),
        .sample_slot  (sample_slot),
        .sample_data  (sample_data),
        .phase_valid  (phase_valid),
        .phase_first  (phase_first),
        .phase_step   (phase_step)
    );

    gas_normalizer u_normalizer (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_live  (sample_live),
        .sample_slot  (sample_slot),
        .sample_data  (sample_data),
        .gas_quotient (gas_quotient)
    );

    // grid on a step sequence of its own
    reg         grid_valid = 1'b0;
    reg         grid_first = 1'b0;
    reg  [15:0] grid_delta = 16'd0;
    reg  [15:0] grid_step = 16'd1000;
    wire        cross_valid;
    wire [5:0]  cross_mu;
    wire [9:0]  cross_index;
    wire        grid_error;

    phase_grid #(.TAPS(TAPS)) u_grid (
        .clk         (clk),
        .rst_n       (rst_n),
        .grid_step   (grid_step),
        .phase_valid (grid_valid),
        .phase_first (grid_first),
        .phase_step  (grid_delta),
        .cross_valid (cross_valid),
        .cross_mu    (cross_mu),
        .cross_index (cross_index),
        .grid_error  (grid_error)
    );

    // references, written from the formulas
    function automatic [15:0] cordic_reference(input integer i_sample, input integer q_sample);
        integer x;
        integer y;
        integer z;
        integer x_old;
        integer i;
        integer angles [0:15];
        angles = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};
        if (i_sample < 0) begin
            x = -i_sample;
            y = -q_sample;
            z = 32768;
        end else begin
            x = i_sample;
            y = q_sample;
            z = 0;
        end
        x = x * 64;
        y = y * 64;
        for (i = 0; i < 16; i = i + 1) begin
            x_old = x;
            if (y >= 0) begin
                x = x + (y >>> i);
                y = y - (x_old >>> i);
                z = z + angles[i];
            end else begin
                x = x - (y >>> i);
                y = y + (x_old >>> i);
                z = z - angles[i];
            end
            z = z & 16'hFFFF;
        end
        cordic_reference = z[15:0];
    endfunction

    function automatic [13:0] gas_reference(input integer gas, input integer power);
        integer quotient;
        if (power <= 0) begin
            gas_reference = 14'd8191;
        end else begin
            quotient = (gas < 0 ? -gas : gas) * 4096 / power;
            if (quotient > 8191)
                quotient = 8191;
            gas_reference = gas < 0 ? -quotient : quotient;
        end
    endfunction

    function automatic integer signed12(input integer value);
        signed12 = value >= 2048 ? value - 4096 : value;
    endfunction

    task automatic send(input [2:0] slot, input [11:0] data, input first);
        @(negedge clk);
        sample_live = 1'b1;
        sample_slot = slot;
        sample_data = data;
        sample_first = first;
        @(negedge clk);
        sample_live = 1'b0;
        sample_first = 1'b0;
    endtask

    // phase and quotient of one frame; the step is checked against the previous phase
    integer     phase_count = 0;
    integer     phase_seen = 0;
    reg  [15:0] last_step;
    reg         last_first;

    always @(posedge clk) begin
        if (phase_valid) begin
            phase_count <= phase_count + 1;
            last_step <= phase_step;
            last_first <= phase_first;
        end
    end

    reg  [15:0] previous_phase = 16'd0;
    reg  [15:0] expected_phase;
    reg  [13:0] expected_gas;

    task automatic frame(input integer i_sample, input integer q_sample, input integer gas, input integer power, input first);
        integer wait_cycles;
        expected_phase = cordic_reference(i_sample, q_sample);
        expected_gas = gas_reference(gas, power);
        send(3'd0, i_sample[11:0], first);
        send(3'd1, q_sample[11:0], 1'b0);
        send(3'd2, gas[11:0], 1'b0);
        send(3'd3, power[11:0], 1'b0);
        wait_cycles = 0;
        while (phase_count == phase_seen && wait_cycles < 40) begin
            @(negedge clk);
            wait_cycles = wait_cycles + 1;
        end
        if (phase_count == phase_seen) begin
            $display("ERROR no phase for I %0d Q %0d", i_sample, q_sample);
            errors = errors + 1;
        end else if (!first && last_step !== expected_phase - previous_phase) begin
            $display("ERROR I %0d Q %0d: step %0d, expected %0d", i_sample, q_sample, last_step, expected_phase - previous_phase);
            errors = errors + 1;
        end
        if (phase_count != phase_seen && last_first !== first) begin
            $display("ERROR first flag %0d, expected %0d", last_first, first);
            errors = errors + 1;
        end
        phase_seen = phase_count;
        previous_phase = expected_phase;
        repeat (4) @(negedge clk);
        if (gas_quotient !== expected_gas) begin
            $display("ERROR gas %0d power %0d: %0d, expected %0d", gas, power, $signed(gas_quotient), $signed(expected_gas));
            errors = errors + 1;
        end
        checked = checked + 1;
    endtask

    // grid reference with its own accumulator, grid point and index
    longint acc = 0;
    longint grid = 0;
    integer index = 0;
    integer tail = 0;
    bit     finished = 0;
    bit     crossed_before = 0;
    integer expected_mu [$];
    integer expected_index [$];
    integer expected_errors = 0;
    integer seen_errors = 0;

    task automatic grid_frame(input integer delta, input first);
        longint acc_old;
        bit crossing;
        @(negedge clk);
        grid_valid = 1'b1;
        grid_first = first;
        grid_delta = delta[15:0];
        if (first) begin
            acc = 0;
            grid = grid_step;
            index = 0;
            finished = 0;
            crossed_before = 0;
        end else if (!finished) begin
            acc_old = acc;
            acc = acc + delta;
            crossing = delta > 0 && acc_old <= grid && grid < acc;
            if (crossing) begin
                if (grid + grid_step <= acc || crossed_before)
                    expected_errors = expected_errors + 1;
                if (index < 1024) begin
                    expected_mu.push_back(64 * (grid - acc_old) / delta);
                    expected_index.push_back(index);
                    index = index + 1;
                    if (index == 1024) begin
                        tail = TAIL;
                        finished = TAIL == 0;
                    end
                end else begin
                    tail = tail - 1;
                    finished = tail == 0;
                end
                if (grid + grid_step <= acc)
                    grid = acc + grid_step;
                else
                    grid = grid + grid_step;
            end else if (index == 1024) begin
                tail = tail - 1;
                finished = tail == 0;
            end
            crossed_before = crossing;
        end
        @(negedge clk);
        grid_valid = 1'b0;
        grid_first = 1'b0;
        repeat (14) @(negedge clk);
    endtask

    always @(posedge clk) begin
        if (cross_valid) begin
            if (expected_mu.size() == 0) begin
                $display("ERROR unexpected crossing, index %0d", cross_index);
                errors = errors + 1;
            end else begin
                integer mu;
                integer point;
                mu = expected_mu.pop_front();
                point = expected_index.pop_front();
                if (cross_mu != mu[5:0] || cross_index != point[9:0]) begin
                    $display("ERROR crossing %0d mu %0d, expected point %0d mu %0d", cross_index, cross_mu, point, mu);
                    errors = errors + 1;
                end
            end
        end
        if (grid_error)
            seen_errors = seen_errors + 1;
    end

    integer n;
    integer i_value;
    integer q_value;
    integer seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        #30 rst_n = 1'b1;

        // corners: the axes, the largest magnitudes, zero and the smallest power
        frame(0, 0, 0, 1, 1'b1);
        frame(-2048, 0, -2048, 1, 1'b0);
        frame(-2048, -2048, 2047, 1, 1'b0);
        frame(2047, 2047, -2048, 2047, 1'b0);
        frame(0, -2048, 2047, 2047, 1'b0);
        frame(-1, 0, -2048, 1024, 1'b0);
        frame(-2048, 2047, -2048, 1025, 1'b0);
        frame(1, -1, 5, 0, 1'b0);
        frame(7, 3, 100, -1, 1'b0);
        frame(-7, -3, -100, -2048, 1'b0);
        frame(2047, -2048, 1023, 512, 1'b0);
        frame(-2048, -1, -1023, 512, 1'b0);

        // random frames
        for (n = 0; n < 4000; n = n + 1) begin
            i_value = signed12($urandom_range(0, 4095));
            q_value = signed12($urandom_range(0, 4095));
            if (n % 3 == 0) begin
                i_value = i_value / 64;
                q_value = q_value / 64;
            end
            frame(i_value, q_value, signed12($urandom_range(0, 4095)), signed12($urandom_range(0, 4095)) / (n % 2 == 0 ? 1 : 8), 1'b0);
        end

        // grid: steady steps, steps of two grid points, negative steps and a restart
        grid_step = 16'd1000;
        grid_frame(0, 1'b1);
        for (n = 0; n < 300; n = n + 1)
            grid_frame($urandom_range(1, 520), 1'b0);
        for (n = 0; n < 40; n = n + 1)
            grid_frame(n % 5 == 0 ? 2300 : (n % 7 == 0 ? -400 : $urandom_range(0, 700)), 1'b0);
        grid_frame(32767, 1'b0);
        grid_frame(-32768, 1'b0);
        grid_frame(1, 1'b0);
        grid_step = 16'd40;
        grid_frame(0, 1'b1);
        for (n = 0; n < 2300; n = n + 1)
            grid_frame($urandom_range(15, 27), 1'b0);
        for (n = 0; n < 5; n = n + 1)
            grid_frame(120, 1'b0);
        grid_step = 16'hFFFF;
        grid_frame(0, 1'b1);
        for (n = 0; n < 10; n = n + 1)
            grid_frame(32767, 1'b0);
        repeat (20) @(posedge clk);

        if (expected_mu.size() != 0) begin
            $display("ERROR %0d crossings missing", expected_mu.size());
            errors = errors + 1;
        end
        if (seen_errors != expected_errors) begin
            $display("ERROR %0d grid errors, expected %0d", seen_errors, expected_errors);
            errors = errors + 1;
        end
        $display("%0d frames, %0d grid errors checked", checked, expected_errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
