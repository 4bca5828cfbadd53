module three_point (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               start,
    input  wire signed [17:0] left,
    input  wire signed [17:0] center,
    input  wire signed [17:0] right,
    output reg                done,
    output reg  signed [8:0]  delta
);

localparam [1:0] IDLE = 2'd0;
localparam [1:0] SETUP = 2'd1;
localparam [1:0] DIVIDE = 2'd2;
localparam [1:0] FINISH = 2'd3;

reg [1:0] state;
reg [2:0] step;
reg signed [18:0] numerator;
reg signed [20:0] denominator;
reg [26:0] remainder;
reg [27:0] divisor;
reg [7:0] quotient;
reg saturated;

wire signed [19:0] left_wide = {{2{left[17]}}, left};
wire signed [19:0] center_wide = {{2{center[17]}}, center};
wire signed [19:0] right_wide = {{2{right[17]}}, right};
wire signed [19:0] curvature = (center_wide <<< 1) - left_wide - right_wide;

wire [18:0] numerator_magnitude = numerator[18] ? 19'd0 - numerator : numerator;
wire [20:0] denominator_magnitude = denominator[20] ? 21'd0 - denominator : denominator;
wire [26:0] dividend = {numerator_magnitude, 8'd0};
wire [27:0] trial = {1'b0, remainder} - divisor;

// a negative denominator rounds floor(|num| * 256 / den) away from zero
wire [8:0] rounded = (denominator[20] && remainder != 27'd0) ? {1'b0, quotient} + 9'd1 : {1'b0, quotient};
wire [7:0] clamped = (saturated || rounded > 9'd128) ? 8'd128 : rounded[7:0];
wire negative = numerator[18] ^ denominator[20];

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= IDLE;
        step <= 3'd0;
        numerator <= 19'sd0;
        denominator <= 21'sd0;
        remainder <= 27'd0;
        divisor <= 28'd0;
        quotient <= 8'd0;
        saturated <= 1'b0;
        done <= 1'b0;
        delta <= 9'sd0;
    end else begin
        done <= 1'b0;
        case (state)
        IDLE: begin
            if (start) begin
                numerator <= right - left;
                denominator <= curvature <<< 1;
                state <= SETUP;
            end
        end
        SETUP: begin
            remainder <= dividend;
            divisor <= {denominator_magnitude, 7'd0};
            quotient <= 8'd0;
            saturated <= ({2'b0, dividend} >= {denominator_magnitude, 8'd0});
            step <= 3'd7;
            state <= (denominator == 21'sd0) ? FINISH : DIVIDE;
        end
        DIVIDE: begin
            if (!trial[27]) begin
                remainder <= trial[26:0];
                quotient <= {quotient[6:0], 1'b1};
            end else begin
                quotient <= {quotient[6:0], 1'b0};
            end
            divisor <= divisor >> 1;
            step <= step - 3'd1;
            if (step == 3'd0)
                state <= FINISH;
        end
        default: begin
            if (denominator == 21'sd0)
                delta <= 9'sd0;
            else if (negative)
                delta <= 9'sd0 - {1'b0, clamped};
            else
                delta <= {1'b0, clamped};
            done <= 1'b1;
            state <= IDLE;
        end
        endcase
    end
end

endmodule
