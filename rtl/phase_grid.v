module phase_grid #(
    parameter TAPS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] grid_step,

    input  wire        phase_valid,
    input  wire        phase_first,
    input  wire [15:0] phase_step,

    output reg         cross_valid,
    output reg  [5:0]  cross_mu,
    output reg  [9:0]  cross_index,
    output reg         grid_error
);

    // frames that follow the crossing of point 1023 up to its completing frame
    localparam integer TAIL = TAPS - (TAPS - 1) / 2 - 2;
    localparam [1:0]   TAIL_FRAMES = TAIL[1:0];

    reg         [15:0] step;
    reg  signed [31:0] acc;
    reg  signed [31:0] grid;
    reg         [10:0] index;
    reg                crossed_before;
    reg                finished;
    reg         [1:0]  tail;

    // crossing test of interval (n-1, n)
    // every comparison is one multi-operand sum of registers, to keep the loop in one cycle
    wire signed [15:0] delta = phase_step;
    wire signed [33:0] acc_wide = {{2{acc[31]}}, acc};
    wire signed [33:0] grid_wide = {{2{grid[31]}}, grid};
    wire signed [33:0] delta_wide = {{18{delta[15]}}, delta};
    wire signed [33:0] step_wide = {18'd0, step};
    // only the signs and, for the divider, the low bits of these sums are used
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [33:0] grid_above_old = grid_wide - acc_wide;
    wire signed [33:0] new_above_grid = acc_wide + delta_wide - grid_wide;
    wire signed [33:0] new_above_next = acc_wide + delta_wide - grid_wide - step_wide;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [31:0] acc_new = acc + {{16{delta[15]}}, delta};

    wire evaluate = phase_valid && !phase_first && !finished;
    wire crossing = evaluate && !delta[15] && delta != 16'd0 && !grid_above_old[33] && !new_above_grid[33] && new_above_grid != 34'd0;
    wire second_point = !new_above_next[33];
    wire last_point = index == 11'd1023;

    // local copy of the register, so that the one-cycle loop starts at a flop beside it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step <= 16'd0;
        else
            step <= grid_step;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc <= 32'd0;
            grid <= 32'd0;
            index <= 11'd0;
            crossed_before <= 1'b0;
            finished <= 1'b0;
            tail <= 2'd0;
            grid_error <= 1'b0;
        end else begin
            grid_error <= crossing && (second_point || crossed_before);
            if (phase_valid && phase_first) begin
                acc <= 32'd0;
                grid <= {16'd0, step};
                index <= 11'd0;
                crossed_before <= 1'b0;
                finished <= 1'b0;
            end else if (evaluate) begin
                acc <= acc_new;
                crossed_before <= crossing;
                if (crossing && second_point)
                    grid <= acc_new + {16'd0, step};
                else if (crossing)
                    grid <= grid + {16'd0, step};
                if (crossing && !index[10])
                    index <= index + 11'd1;
                if (crossing && last_point) begin
                    tail <= TAIL_FRAMES;
                    finished <= TAIL_FRAMES == 2'd0;
                end else if (index[10]) begin
                    tail <= tail - 2'd1;
                    finished <= tail == 2'd1;
                end
            end
        end
    end

    // fraction of the crossing, two quotient bits a cycle
    reg  [14:0] remainder;
    reg  [14:0] divisor;
    reg  [16:0] divisor_triple;
    reg  [3:0]  quotient;
    reg  [1:0]  step_count;
    reg         dividing;

    // a trial that does not go negative stays below the divisor
    wire [16:0] shifted = {remainder, 2'b00};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] less_one = {1'b0, shifted} - {3'd0, divisor};
    wire [17:0] less_two = {1'b0, shifted} - {2'd0, divisor, 1'b0};
    wire [17:0] less_three = {1'b0, shifted} - {1'b0, divisor_triple};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0]  digit = !less_three[17] ? 2'd3 : !less_two[17] ? 2'd2 : !less_one[17] ? 2'd1 : 2'd0;
    wire [14:0] remainder_next = !less_three[17] ? less_three[14:0] : !less_two[17] ? less_two[14:0] : !less_one[17] ? less_one[14:0] : shifted[14:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 15'd0;
            divisor <= 15'd0;
            divisor_triple <= 17'd0;
            quotient <= 4'd0;
            step_count <= 2'd0;
            dividing <= 1'b0;
            cross_valid <= 1'b0;
            cross_mu <= 6'd0;
            cross_index <= 10'd0;
        end else begin
            cross_valid <= dividing && step_count == 2'd2;
            if (crossing && !index[10]) begin
                remainder <= grid_above_old[14:0];
                divisor <= delta[14:0];
                divisor_triple <= {2'b00, delta[14:0]} + {1'b0, delta[14:0], 1'b0};
                step_count <= 2'd0;
                dividing <= 1'b1;
                cross_index <= index[9:0];
            end else if (dividing) begin
                remainder <= remainder_next;
                quotient <= {quotient[1:0], digit};
                step_count <= step_count + 2'd1;
                if (step_count == 2'd2) begin
                    dividing <= 1'b0;
                    cross_mu <= {quotient, digit};
                end
            end
        end
    end

endmodule
