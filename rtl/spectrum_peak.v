module spectrum_peak #(
    parameter RD_LATENCY = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        process_start,
    input  wire [15:0] sweep_number,

    input  wire        mag_valid,
    input  wire [1:0]  mag_channel,
    input  wire [8:0]  mag_bin,
    input  wire [15:0] mag_value,
    output wire        mag_ready,

    input  wire        lines_ready,
    input  wire        line0_found,
    input  wire [9:0]  line0_index,
    input  wire [13:0] line0_left,
    input  wire [13:0] line0_center,
    input  wire [13:0] line0_right,
    input  wire        line1_found,
    input  wire [9:0]  line1_index,
    input  wire [13:0] line1_left,
    input  wire [13:0] line1_center,
    input  wire [13:0] line1_right,

    output wire        spec0_req,
    output wire        spec0_we,
    output wire [8:0]  spec0_addr,
    output wire [31:0] spec0_wdata,
    output wire [31:0] spec0_wmask,
    input  wire [31:0] spec0_rdata,
    output wire        spec1_req,
    output wire        spec1_we,
    output wire [8:0]  spec1_addr,
    output wire [31:0] spec1_wdata,
    output wire [31:0] spec1_wmask,
    input  wire [31:0] spec1_rdata,

    input  wire        host_spec_req,
    input  wire [9:0]  host_spec_addr,
    output reg         host_spec_ack,
    output reg  [31:0] host_spec_data,

    input  wire [8:0]  peak_first,
    input  wire [8:0]  peak_last,
    input  wire [15:0] scale,
    input  wire        freeze_req,

    output reg         frozen,
    output reg  [15:0] spec_sweep,
    output reg  [17:0] span,
    output reg         span_bad,
    output reg  [27:0] dist0,
    output reg  [27:0] dist1,
    output reg  [27:0] dist2,
    output reg  [27:0] dist3,
    output reg         dist_valid,
    output reg         process_done
);

// processing state, freeze and per-sweep settings
wire span_taken;

reg processing;
reg span_pending;
reg [15:0] sweep_hold;
reg [8:0] first_bin;
reg [8:0] last_bin;
reg [15:0] scale_hold;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        processing <= 1'b0;
        span_pending <= 1'b0;
        frozen <= 1'b0;
        sweep_hold <= 16'd0;
        first_bin <= 9'd0;
        last_bin <= 9'd0;
        scale_hold <= 16'd0;
    end else begin
        if (!processing)
            frozen <= freeze_req;
        if (span_taken)
            span_pending <= 1'b0;
        if (process_start) begin
            processing <= 1'b1;
            span_pending <= 1'b1;
            sweep_hold <= sweep_number;
            first_bin <= peak_first;
            last_bin <= peak_last;
            scale_hold <= scale;
        end else if (process_done) begin
            processing <= 1'b0;
        end
    end
end

// magnitude write buffer
reg [26:0] buffer [0:3];
reg [1:0] buffer_write;
reg [1:0] buffer_read;
reg [2:0] buffer_count;

reg host_pending;
reg [9:0] host_addr;

wire push = mag_valid && !frozen;
wire host_grant = host_pending && (buffer_count != 3'd4);
wire pop = (buffer_count != 3'd0) && !host_grant;
wire [26:0] head = buffer[buffer_read];
wire head_bank = head[26];
wire head_half = head[25];
wire [8:0] head_addr = head[24:16];
wire [15:0] head_data = head[15:0];

// the engine holds new reads while a host read has delayed a write
assign mag_ready = (buffer_count < 3'd2);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        buffer_write <= 2'd0;
        buffer_read <= 2'd0;
        buffer_count <= 3'd0;
    end else begin
        if (push)
            buffer_write <= buffer_write + 2'd1;
        if (pop)
            buffer_read <= buffer_read + 2'd1;
        buffer_count <= buffer_count + {2'd0, push} - {2'd0, pop};
    end
end

always @(posedge clk) begin
    if (push)
        buffer[buffer_write] <= {mag_channel, mag_bin, mag_value};
end

// host reads go first
reg [RD_LATENCY-1:0] host_wait;
reg [RD_LATENCY-1:0] host_wait_bank;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        host_pending <= 1'b0;
        host_addr <= 10'd0;
        host_wait <= {RD_LATENCY{1'b0}};
        host_wait_bank <= {RD_LATENCY{1'b0}};
        host_spec_ack <= 1'b0;
        host_spec_data <= 32'd0;
    end else begin
        if (host_spec_req) begin
            host_pending <= 1'b1;
            host_addr <= host_spec_addr;
        end else if (host_grant) begin
            host_pending <= 1'b0;
        end
        host_wait <= {host_wait[RD_LATENCY-2:0], host_grant};
        host_wait_bank <= {host_wait_bank[RD_LATENCY-2:0], host_addr[9]};
        host_spec_ack <= host_wait[RD_LATENCY-1];
        if (host_wait[RD_LATENCY-1])
            host_spec_data <= host_wait_bank[RD_LATENCY-1] ? spec1_rdata : spec0_rdata;
    end
end

wire [31:0] write_mask = head_half ? 32'hFFFF0000 : 32'h0000FFFF;

assign spec0_req = host_grant ? !host_addr[9] : (pop && !head_bank);
assign spec0_we = !host_grant;
assign spec0_addr = host_grant ? host_addr[8:0] : head_addr;
assign spec0_wdata = {head_data, head_data};
assign spec0_wmask = write_mask;
assign spec1_req = host_grant ? host_addr[9] : (pop && head_bank);
assign spec1_we = !host_grant;
assign spec1_addr = host_grant ? host_addr[8:0] : head_addr;
assign spec1_wdata = {head_data, head_data};
assign spec1_wmask = write_mask;

// peak search, the lowest bin wins a tie
reg found;
reg [8:0] peak_bin;
reg [15:0] peak_left;
reg [15:0] peak_center;
reg [15:0] peak_right;
reg right_pending;
reg [15:0] previous;
reg peak_pending;
reg [1:0] peak_channel;

wire first_of_channel = (mag_bin == 9'd0);
wire in_window = (mag_bin >= first_bin) && (mag_bin <= last_bin);
wire take = in_window && (first_of_channel || !found || mag_value > peak_center);
wire [15:0] bin_before = first_of_channel ? 16'd0 : previous;
wire peak_taken;

// the result stays until bin 0 of the next channel
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        found <= 1'b0;
        peak_bin <= 9'd0;
        peak_left <= 16'd0;
        peak_center <= 16'd0;
        peak_right <= 16'd0;
        right_pending <= 1'b0;
        previous <= 16'd0;
        peak_pending <= 1'b0;
        peak_channel <= 2'd0;
    end else begin
        if (peak_taken)
            peak_pending <= 1'b0;
        if (mag_valid) begin
            previous <= mag_value;
            if (take) begin
                found <= 1'b1;
                peak_bin <= mag_bin;
                peak_left <= bin_before;
                peak_center <= mag_value;
                peak_right <= 16'd0;
                right_pending <= 1'b1;
            end else if (first_of_channel) begin
                found <= 1'b0;
                right_pending <= 1'b0;
            end else if (right_pending) begin
                peak_right <= mag_value;
                right_pending <= 1'b0;
            end
            if (mag_bin == 9'd511 && processing) begin
                peak_pending <= 1'b1;
                peak_channel <= mag_channel;
            end
        end
    end
end

// span first, then the interpolation and distance of each channel
localparam [2:0] WAIT_LINES = 3'd0;
localparam [2:0] LINE0 = 3'd1;
localparam [2:0] LINE1 = 3'd2;
localparam [2:0] WAIT_PEAK = 3'd3;
localparam [2:0] INTERPOLATE = 3'd4;
localparam [2:0] MULTIPLY = 3'd5;

localparam [1:0] SOURCE_LINE0 = 2'd0;
localparam [1:0] SOURCE_LINE1 = 2'd1;
localparam [1:0] SOURCE_PEAK = 2'd2;

reg [2:0] state;
reg [1:0] source;
reg [1:0] channel;
reg interpolate_start;
reg multiply_start;
reg signed [18:0] position0;
reg [17:0] span_work;
reg span_bad_work;
reg [16:0] peak;
reg [27:0] result0;
reg [27:0] result1;
reg [27:0] result2;

wire interpolate_done;
wire signed [8:0] delta;
wire multiply_done;
wire [27:0] distance;
reg signed [17:0] point_left;
reg signed [17:0] point_center;
reg signed [17:0] point_right;

// gas lines are minima, so their samples enter negated
always @(*) begin
    case (source)
    SOURCE_LINE0: begin
        point_left = -{{4{line0_left[13]}}, line0_left};
        point_center = -{{4{line0_center[13]}}, line0_center};
        point_right = -{{4{line0_right[13]}}, line0_right};
    end
    SOURCE_LINE1: begin
        point_left = -{{4{line1_left[13]}}, line1_left};
        point_center = -{{4{line1_center[13]}}, line1_center};
        point_right = -{{4{line1_right[13]}}, line1_right};
    end
    default: begin
        point_left = {2'b0, peak_left};
        point_center = {2'b0, peak_center};
        point_right = {2'b0, peak_right};
    end
    endcase
end

three_point u_three_point (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (interpolate_start),
    .left   (point_left),
    .center (point_center),
    .right  (point_right),
    .done   (interpolate_done),
    .delta  (delta)
);

distance_calc u_distance_calc (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (multiply_start),
    .peak     (peak),
    .span     (span_work),
    .scale    (scale_hold),
    .done     (multiply_done),
    .distance (distance)
);

wire signed [18:0] delta_wide = {{10{delta[8]}}, delta};
wire signed [18:0] line_position = $signed({1'b0, (source == SOURCE_LINE1) ? line1_index : line0_index, 8'd0}) + delta_wide;
wire signed [18:0] line_distance = line_position - position0;
wire span_usable = !span_bad_work;
wire [16:0] interpolated = {peak_bin, 8'd0} + {{8{delta[8]}}, delta};
wire [27:0] channel_distance = span_usable ? distance : 28'd0;
wire channel_finished = (state == MULTIPLY) && (multiply_done || !span_usable);

assign peak_taken = (state == WAIT_PEAK) && peak_pending;
assign span_taken = (state == WAIT_LINES) && span_pending && lines_ready;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= WAIT_LINES;
        source <= SOURCE_LINE0;
        channel <= 2'd0;
        interpolate_start <= 1'b0;
        multiply_start <= 1'b0;
        position0 <= 19'sd0;
        span_work <= 18'd0;
        span_bad_work <= 1'b0;
        peak <= 17'd0;
        result0 <= 28'd0;
        result1 <= 28'd0;
        result2 <= 28'd0;
        process_done <= 1'b0;
        spec_sweep <= 16'd0;
        span <= 18'd0;
        span_bad <= 1'b0;
        dist0 <= 28'd0;
        dist1 <= 28'd0;
        dist2 <= 28'd0;
        dist3 <= 28'd0;
        dist_valid <= 1'b0;
    end else begin
        interpolate_start <= 1'b0;
        multiply_start <= 1'b0;
        process_done <= 1'b0;
        case (state)
        WAIT_LINES: begin
            if (span_taken) begin
                // an empty window gives no line, which is reported as a bad span
                if (line0_found && line1_found) begin
                    source <= SOURCE_LINE0;
                    interpolate_start <= 1'b1;
                    state <= LINE0;
                end else begin
                    span_work <= 18'd0;
                    span_bad_work <= 1'b1;
                    state <= WAIT_PEAK;
                end
            end
        end
        LINE0: begin
            if (interpolate_done) begin
                position0 <= line_position;
                source <= SOURCE_LINE1;
                interpolate_start <= 1'b1;
                state <= LINE1;
            end
        end
        LINE1: begin
            if (interpolate_done) begin
                if (line_distance > 19'sd0) begin
                    span_work <= line_distance[17:0];
                    span_bad_work <= 1'b0;
                end else begin
                    span_work <= 18'd0;
                    span_bad_work <= 1'b1;
                end
                source <= SOURCE_PEAK;
                state <= WAIT_PEAK;
            end
        end
        WAIT_PEAK: begin
            if (peak_pending) begin
                channel <= peak_channel;
                source <= SOURCE_PEAK;
                interpolate_start <= found;
                state <= INTERPOLATE;
            end
        end
        INTERPOLATE: begin
            // an empty peak window gives peak 0
            if (!found || interpolate_done) begin
                peak <= found ? interpolated : 17'd0;
                multiply_start <= span_usable;
                state <= MULTIPLY;
            end
        end
        default: begin
            if (channel_finished) begin
                state <= (channel == 2'd3) ? WAIT_LINES : WAIT_PEAK;
                case (channel)
                2'd0: result0 <= channel_distance;
                2'd1: result1 <= channel_distance;
                2'd2: result2 <= channel_distance;
                default: begin
                    // every result of the sweep is published at once
                    process_done <= 1'b1;
                    span <= span_work;
                    span_bad <= span_bad_work;
                    dist0 <= result0;
                    dist1 <= result1;
                    dist2 <= result2;
                    dist3 <= channel_distance;
                    dist_valid <= span_usable;
                    if (!frozen)
                        spec_sweep <= sweep_hold;
                end
                endcase
            end
        end
        endcase
    end
end

endmodule
