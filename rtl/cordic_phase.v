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
    localparam [3:0] LAST = 4'd14;

    reg  [15:0] phase;
    reg  [11:0] in_phase;
    reg         in_first;

    reg  signed [19:0] x;
    reg  signed [19:0] y;
    reg         [15:0] z;
    reg         [3:0]  iteration;
    reg                busy;
    reg                first;

    wire        launch = sample_live && sample_slot == 3'd1;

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

    // pre-rotation into the right half plane, scaled by 64
    wire signed [13:0] i_wide = {{2{in_phase[11]}}, in_phase};
    wire signed [13:0] q_wide = {{2{sample_data[11]}}, sample_data};
    wire               left_half = in_phase[11];
    wire signed [13:0] x_start = left_half ? -i_wide : i_wide;
    wire signed [13:0] y_start = left_half ? -q_wide : q_wide;
    wire        [15:0] z_start = left_half ? 16'd32768 : 16'd0;

    // one iteration a cycle: one I/Q pair arrives a frame, 16 cycles apart
    reg [15:0] angle;

    always @(*) begin
        case (iteration)
            4'd0:    angle = 16'd8192;
            4'd1:    angle = 16'd4836;
            4'd2:    angle = 16'd2555;
            4'd3:    angle = 16'd1297;
            4'd4:    angle = 16'd651;
            4'd5:    angle = 16'd326;
            4'd6:    angle = 16'd163;
            4'd7:    angle = 16'd81;
            4'd8:    angle = 16'd41;
            4'd9:    angle = 16'd20;
            4'd10:   angle = 16'd10;
            4'd11:   angle = 16'd5;
            4'd12:   angle = 16'd3;
            default: angle = 16'd1;
        endcase
    end

    wire               rotate_down = !y[19];
    wire signed [19:0] x_shifted = x >>> iteration;
    wire signed [19:0] y_shifted = y >>> iteration;
    wire signed [19:0] x_next = rotate_down ? x + y_shifted : x - y_shifted;
    wire signed [19:0] y_next = rotate_down ? y - x_shifted : y + x_shifted;
    wire        [15:0] z_next = rotate_down ? z + angle : z - angle;
    wire               done = busy && iteration == LAST;

    wire        vector_clk;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (launch || busy),
        .scan_en (scan_en),
        .gclk    (vector_clk)
    );

    always @(posedge vector_clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= 20'sd0;
            y <= 20'sd0;
            z <= 16'd0;
            iteration <= 4'd0;
            busy <= 1'b0;
            first <= 1'b0;
        end else if (launch) begin
            x <= {x_start, 6'd0};
            y <= {y_start, 6'd0};
            z <= z_start;
            iteration <= 4'd0;
            busy <= 1'b1;
            first <= in_first;
        end else begin
            x <= x_next;
            y <= y_next;
            z <= z_next;
            iteration <= iteration + 4'd1;
            busy <= !done;
        end
    end

    // phase and its step from the previous frame
    wire [15:0] step = z_next - phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_valid <= 1'b0;
            phase_first <= 1'b0;
            phase <= 16'd0;
            phase_step <= 16'd0;
        end else begin
            phase_valid <= done;
            if (done) begin
                phase_first <= first;
                phase <= z_next;
                phase_step <= step;
            end
        end
    end

endmodule
