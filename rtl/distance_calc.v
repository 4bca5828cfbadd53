module distance_calc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [16:0] peak,
    input  wire [17:0] span,
    input  wire [15:0] scale,
    output reg         done,
    output reg  [27:0] distance
);

localparam [2:0] IDLE = 3'd0;
localparam [2:0] SCALE_STEP = 3'd1;
localparam [2:0] LOAD = 3'd2;
localparam [2:0] SPAN_STEP = 3'd3;
localparam [2:0] FINISH = 3'd4;

// shift-and-add multiplier, {high, low} shifts right one bit a step
reg [2:0] state;
reg [4:0] step;
reg [32:0] multiplicand;
reg [33:0] high;
reg [17:0] low;
reg [17:0] span_hold;

wire [34:0] partial = {1'b0, high} + (low[0] ? {2'b0, multiplicand} : 35'd0);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= IDLE;
        step <= 5'd0;
        multiplicand <= 33'd0;
        high <= 34'd0;
        low <= 18'd0;
        span_hold <= 18'd0;
        done <= 1'b0;
        distance <= 28'd0;
    end else begin
        done <= 1'b0;
        case (state)
        IDLE: begin
            if (start) begin
                multiplicand <= {16'd0, peak};
                high <= 34'd0;
                low <= {2'd0, scale};
                span_hold <= span;
                step <= 5'd15;
                state <= SCALE_STEP;
            end
        end
        SCALE_STEP: begin
            high <= partial[34:1];
            low <= {partial[0], low[17:1]};
            step <= step - 5'd1;
            if (step == 5'd0)
                state <= LOAD;
        end
        LOAD: begin
            // sixteen steps leave peak * scale two bits up in {high, low}
            multiplicand <= {high[16:0], low[17:2]};
            high <= 34'd0;
            low <= span_hold;
            step <= 5'd17;
            state <= SPAN_STEP;
        end
        SPAN_STEP: begin
            high <= partial[34:1];
            low <= {partial[0], low[17:1]};
            step <= step - 5'd1;
            if (step == 5'd0)
                state <= FINISH;
        end
        default: begin
            // peak * span * scale is below 2^51, so the quotient never reaches the 2^28 - 1 limit
            distance <= {1'b0, high[32:6]};
            done <= 1'b1;
            state <= IDLE;
        end
        endcase
    end
end

endmodule
