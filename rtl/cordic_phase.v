module cordic_phase (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        sample_live,
    input  wire        sample_first,
    input  wire [2:0]  sample_slot,
    input  wire [11:0] sample_data,

    output reg         phase_valid,
    output reg         phase_first,
    output reg  [15:0] phase_step
);

    // iteration 15 adds an angle of 0, so the phase is final after iteration 14
    localparam LAST = 14;

    function [15:0] angle;
        input integer iteration;
        case (iteration)
            0:       angle = 16'd8192;
            1:       angle = 16'd4836;
            2:       angle = 16'd2555;
            3:       angle = 16'd1297;
            4:       angle = 16'd651;
            5:       angle = 16'd326;
            6:       angle = 16'd163;
            7:       angle = 16'd81;
            8:       angle = 16'd41;
            9:       angle = 16'd20;
            10:      angle = 16'd10;
            11:      angle = 16'd5;
            12:      angle = 16'd3;
            default: angle = 16'd1;
        endcase
    endfunction

    reg  [15:0] phase;
    reg  [11:0] in_phase;
    reg         in_first;

    wire        launch = sample_live && sample_slot == 3'd1;

    reg  [LAST:0] stage_valid;
    reg  [LAST:0] stage_first;

    wire signed [19:0] x [0:LAST];
    wire signed [19:0] y [0:LAST];
    wire        [15:0] z [0:LAST];
    wire        [LAST:0] stage_clk;

    // I of the frame
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_phase <= 12'd0;
            in_first <= 1'b0;
        end else if (sample_live && sample_slot == 3'd0) begin
            in_phase <= sample_data;
            in_first <= sample_first;
        end
    end

    // valid and first flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= {(LAST + 1){1'b0}};
            stage_first <= {(LAST + 1){1'b0}};
        end else begin
            stage_valid <= {stage_valid[LAST-1:0], launch};
            stage_first <= {stage_first[LAST-1:0], in_first};
        end
    end

    // pre-rotation into the right half plane, scaled by 64
    wire signed [13:0] i_wide = {{2{in_phase[11]}}, in_phase};
    wire signed [13:0] q_wide = {{2{sample_data[11]}}, sample_data};
    wire               left_half = in_phase[11];
    wire signed [13:0] x_start = left_half ? -i_wide : i_wide;
    wire signed [13:0] y_start = left_half ? -q_wide : q_wide;
    wire        [15:0] z_start = left_half ? 16'd32768 : 16'd0;

    clock_gate u_gate_start (
        .clk     (clk),
        .enable  (launch),
        .scan_en (scan_en),
        .gclk    (stage_clk[0])
    );

    reg signed [19:0] x_start_reg;
    reg signed [19:0] y_start_reg;
    reg        [15:0] z_start_reg;

    always @(posedge stage_clk[0]) begin
        x_start_reg <= {x_start, 6'd0};
        y_start_reg <= {y_start, 6'd0};
        z_start_reg <= z_start;
    end

    assign x[0] = x_start_reg;
    assign y[0] = y_start_reg;
    assign z[0] = z_start_reg;

    // iterations 0 to 13
    genvar i;
    generate
        for (i = 0; i < LAST; i = i + 1) begin : g_iteration
            wire               rotate_down = !y[i][19];
            wire signed [19:0] x_shifted = x[i] >>> i;
            wire signed [19:0] y_shifted = y[i] >>> i;
            wire signed [19:0] x_next = rotate_down ? x[i] + y_shifted : x[i] - y_shifted;
            wire signed [19:0] y_next = rotate_down ? y[i] - x_shifted : y[i] + x_shifted;
            wire        [15:0] z_next = rotate_down ? z[i] + angle(i) : z[i] - angle(i);

            reg signed [19:0] x_reg;
            reg signed [19:0] y_reg;
            reg        [15:0] z_reg;

            clock_gate u_gate (
                .clk     (clk),
                .enable  (stage_valid[i]),
                .scan_en (scan_en),
                .gclk    (stage_clk[i+1])
            );

            always @(posedge stage_clk[i+1]) begin
                x_reg <= x_next;
                y_reg <= y_next;
                z_reg <= z_next;
            end

            assign x[i+1] = x_reg;
            assign y[i+1] = y_reg;
            assign z[i+1] = z_reg;
        end
    endgenerate

    // iteration 14 and the phase step
    wire [15:0] z_final = y[LAST][19] ? z[LAST] - angle(LAST) : z[LAST] + angle(LAST);
    wire [15:0] step = z_final - phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_valid <= 1'b0;
            phase_first <= 1'b0;
            phase <= 16'd0;
            phase_step <= 16'd0;
        end else begin
            phase_valid <= stage_valid[LAST];
            if (stage_valid[LAST]) begin
                phase_first <= stage_first[LAST];
                phase <= z_final;
                phase_step <= step;
            end
        end
    end

endmodule
