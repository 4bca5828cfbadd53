module gas_lines (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sweep_begin,
    input  wire        sweep_full_end,
    input  wire        sweep_abort,
    input  wire        gas_point_valid,
    input  wire [9:0]  gas_point_index,
    input  wire [13:0] gas_point_value,
    input  wire [9:0]  gas_win0_first,
    input  wire [9:0]  gas_win0_len,
    input  wire [9:0]  gas_win1_first,
    input  wire [9:0]  gas_win1_len,
    output reg         lines_ready,
    output wire        line0_found,
    output wire [9:0]  line0_index,
    output wire [13:0] line0_left,
    output wire [13:0] line0_center,
    output wire [13:0] line0_right,
    output wire        line1_found,
    output wire [9:0]  line1_index,
    output wire [13:0] line1_left,
    output wire [13:0] line1_center,
    output wire [13:0] line1_right
);

reg searching_sweep;

// windows are held for the whole sweep
reg [9:0] first0;
reg [9:0] length0;
reg [9:0] first1;
reg [9:0] length1;

reg signed [13:0] previous;

reg found0;
reg [9:0] index0;
reg signed [13:0] left0;
reg signed [13:0] center0;
reg signed [13:0] right0;
reg right_pending0;

reg found1;
reg [9:0] index1;
reg signed [13:0] left1;
reg signed [13:0] center1;
reg signed [13:0] right1;
reg right_pending1;

wire signed [13:0] value = gas_point_value;
wire [9:0] offset0 = gas_point_index - first0;
wire [9:0] offset1 = gas_point_index - first1;
wire inside0 = (gas_point_index >= first0) && (offset0 < length0);
wire inside1 = (gas_point_index >= first1) && (offset1 < length1);
wire searching = searching_sweep && gas_point_valid;
wire take0 = searching && inside0 && (!found0 || value < center0);
wire take1 = searching && inside1 && (!found1 || value < center1);
wire signed [13:0] point_before = (gas_point_index == 10'd0) ? 14'sd0 : previous;

// minimum search, the lowest index wins a tie
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        previous <= 14'sd0;
        found0 <= 1'b0;
        index0 <= 10'd0;
        left0 <= 14'sd0;
        center0 <= 14'sd0;
        right0 <= 14'sd0;
        right_pending0 <= 1'b0;
        found1 <= 1'b0;
        index1 <= 10'd0;
        left1 <= 14'sd0;
        center1 <= 14'sd0;
        right1 <= 14'sd0;
        right_pending1 <= 1'b0;
    end else if (sweep_begin) begin
        previous <= 14'sd0;
        found0 <= 1'b0;
        right0 <= 14'sd0;
        right_pending0 <= 1'b0;
        found1 <= 1'b0;
        right1 <= 14'sd0;
        right_pending1 <= 1'b0;
    end else if (searching) begin
        previous <= value;
        if (take0) begin
            found0 <= 1'b1;
            index0 <= gas_point_index;
            left0 <= point_before;
            center0 <= value;
            right0 <= 14'sd0;
            right_pending0 <= 1'b1;
        end else if (right_pending0) begin
            right0 <= value;
            right_pending0 <= 1'b0;
        end
        if (take1) begin
            found1 <= 1'b1;
            index1 <= gas_point_index;
            left1 <= point_before;
            center1 <= value;
            right1 <= 14'sd0;
            right_pending1 <= 1'b1;
        end else if (right_pending1) begin
            right1 <= value;
            right_pending1 <= 1'b0;
        end
    end
end

assign line0_found = found0;
assign line0_index = index0;
assign line0_left = left0;
assign line0_center = center0;
assign line0_right = right0;
assign line1_found = found1;
assign line1_index = index1;
assign line1_left = left1;
assign line1_center = center1;
assign line1_right = right1;

// the neighbours are final once the last point of a full sweep is in
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        searching_sweep <= 1'b0;
        first0 <= 10'd0;
        length0 <= 10'd0;
        first1 <= 10'd0;
        length1 <= 10'd0;
        lines_ready <= 1'b0;
    end else if (sweep_begin) begin
        searching_sweep <= 1'b1;
        first0 <= gas_win0_first;
        length0 <= gas_win0_len;
        first1 <= gas_win1_first;
        length1 <= gas_win1_len;
        lines_ready <= 1'b0;
    end else if (sweep_abort) begin
        searching_sweep <= 1'b0;
    end else if (sweep_full_end && searching_sweep) begin
        searching_sweep <= 1'b0;
        lines_ready <= 1'b1;
    end
end

endmodule
