module east_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clk_east,

    output wire        east_div_source,
    output wire        east_q90_source,
    output wire        east_slot,

    input  wire        stream_valid,
    input  wire [13:0] stream_word,

    input  wire        trailer_req,
    input  wire        trailer_short,
    input  wire [9:0]  trailer_number,
    input  wire [17:0] span,
    input  wire        span_bad,
    input  wire [27:0] dist0,
    input  wire [27:0] dist1,
    input  wire [27:0] dist2,
    input  wire [27:0] dist3,
    input  wire        dist_valid,
    output reg         trailer_sent,

    output wire [13:0] east_data,
    output wire        east_valid
);

    localparam [13:0] TRAILER_HEADER = 14'h2000;
    localparam [3:0]  TRAILER_LAST = 4'd11;

    reg        east_div_reg;
    reg        east_q90_reg;
    reg        east_phase_reg;

    reg        trailer_active;
    reg  [3:0] trailer_index;
    reg        trailer_short_reg;
    reg  [9:0] trailer_number_reg;
    reg [13:0] trailer_word;

    reg [13:0] slot_data;
    reg        slot_valid;

    reg [13:0] east_data_reg;
    reg        east_valid_reg;

    // forwarded clock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            east_div_reg <= 1'b0;
        else
            east_div_reg <= ~east_div_reg;
    end

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n)
            east_q90_reg <= 1'b0;
        else
            east_q90_reg <= east_div_reg;
    end

    assign east_div_source = east_div_reg;
    assign east_q90_source = east_q90_reg;

    // slot marker
    // east_phase_reg follows east_div_reg bit for bit and stays a register of
    // its own, so that the clock source drives no data loads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            east_phase_reg <= 1'b0;
        else
            east_phase_reg <= ~east_phase_reg;
    end

    assign east_slot = ~east_phase_reg;

    // trailer sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trailer_active <= 1'b0;
            trailer_index <= 4'd0;
            trailer_short_reg <= 1'b0;
            trailer_number_reg <= 10'd0;
        end else if (trailer_req) begin
            trailer_active <= 1'b1;
            trailer_index <= 4'd0;
            trailer_short_reg <= trailer_short;
            trailer_number_reg <= trailer_number;
        end else if (east_slot && trailer_active) begin
            trailer_active <= trailer_index != TRAILER_LAST;
            trailer_index <= trailer_index + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            trailer_sent <= 1'b0;
        else
            trailer_sent <= east_slot && trailer_active && trailer_index == TRAILER_LAST;
    end

    // trailer words
    // a short sweep sends zeros in place of the last processed results
    wire        word_dist_valid = dist_valid && !trailer_short_reg;
    wire        word_span_bad = span_bad && !trailer_short_reg;
    wire [27:0] word_span = trailer_short_reg ? 28'd0 : {10'd0, span};
    wire [27:0] word_dist0 = trailer_short_reg ? 28'd0 : dist0;
    wire [27:0] word_dist1 = trailer_short_reg ? 28'd0 : dist1;
    wire [27:0] word_dist2 = trailer_short_reg ? 28'd0 : dist2;
    wire [27:0] word_dist3 = trailer_short_reg ? 28'd0 : dist3;

    always @(*) begin
        case (trailer_index)
            4'd0:    trailer_word = TRAILER_HEADER;
            4'd1:    trailer_word = {trailer_number_reg, 1'b0, word_span_bad, trailer_short_reg, word_dist_valid};
            4'd2:    trailer_word = word_span[27:14];
            4'd3:    trailer_word = word_span[13:0];
            4'd4:    trailer_word = word_dist0[27:14];
            4'd5:    trailer_word = word_dist0[13:0];
            4'd6:    trailer_word = word_dist1[27:14];
            4'd7:    trailer_word = word_dist1[13:0];
            4'd8:    trailer_word = word_dist2[27:14];
            4'd9:    trailer_word = word_dist2[13:0];
            4'd10:   trailer_word = word_dist3[27:14];
            default: trailer_word = word_dist3[13:0];
        endcase
    end

    // core slot register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_data <= 14'd0;
            slot_valid <= 1'b0;
        end else if (east_slot) begin
            if (trailer_active) begin
                slot_data <= trailer_word;
                slot_valid <= 1'b1;
            end else if (stream_valid) begin
                slot_data <= stream_word;
                slot_valid <= 1'b1;
            end else begin
                slot_data <= 14'd0;
                slot_valid <= 1'b0;
            end
        end
    end

    // a stream word that meets a trailer slot is lost
    stream_outside_trailer: assert property (
        @(posedge clk)
        !(east_slot && trailer_active && stream_valid)
    );

    // output registers on east_q90
    // these are the last flops of scan chains 0 to 7, so nothing may follow them
    always @(posedge clk_east or negedge rst_n) begin
        if (!rst_n) begin
            east_data_reg <= 14'd0;
            east_valid_reg <= 1'b0;
        end else begin
            east_data_reg <= slot_data;
            east_valid_reg <= slot_valid;
        end
    end

    assign east_data = east_data_reg;
    assign east_valid = east_valid_reg;

endmodule
