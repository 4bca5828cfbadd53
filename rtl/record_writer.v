module record_writer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        word_valid,
    input  wire [13:0] word_value,
    input  wire [2:0]  word_slot,
    input  wire [9:0]  word_index,
    input  wire        word_begin,
    input  wire        sweep_abort,

    output reg  [3:0]  write_req,
    output reg  [8:0]  write_addr,
    output reg  [31:0] write_data,
    output reg         record_done,

    output reg         gas_point_valid,
    output reg  [9:0]  gas_point_index,
    output reg  [13:0] gas_point_value,
    output reg         sweep_begin
);

    // words of a sweep that ended short are still streamed, but not recorded
    reg         accept;
    reg  [13:0] held [0:3];

    wire        take = word_valid && accept;
    wire        channel_word = take && word_slot[2];
    wire [1:0]  channel = word_slot[1:0];
    wire        odd_point = word_index[0];
    wire        last_point = word_index == 10'd1023 && channel == 2'd3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            accept <= 1'b0;
        else if (word_begin)
            accept <= 1'b1;
        else if (sweep_abort || record_done)
            accept <= 1'b0;
    end

    // even point held, odd point completes the record word
    integer index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < 4; index = index + 1)
                held[index] <= 14'd0;
        end else if (channel_word && !odd_point) begin
            held[channel] <= word_value;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_req <= 4'd0;
            write_addr <= 9'd0;
            write_data <= 32'd0;
            record_done <= 1'b0;
        end else begin
            write_req <= 4'd0;
            record_done <= 1'b0;
            if (channel_word && odd_point) begin
                write_req[channel] <= 1'b1;
                write_addr <= word_index[9:1];
                write_data <= {{2{word_value[13]}}, word_value, {2{held[channel][13]}}, held[channel]};
                record_done <= last_point;
            end
        end
    end

    // normalized gas points in order, behind the marker of their sweep
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gas_point_valid <= 1'b0;
            gas_point_index <= 10'd0;
            gas_point_value <= 14'd0;
            sweep_begin <= 1'b0;
        end else begin
            gas_point_valid <= take && word_slot == 3'd3;
            sweep_begin <= word_begin;
            if (take && word_slot == 3'd3) begin
                gas_point_index <= word_index;
                gas_point_value <= word_value;
            end
        end
    end

endmodule
