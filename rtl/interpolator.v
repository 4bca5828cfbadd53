module interpolator #(
    parameter TAPS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        in_valid,
    input  wire        in_first,
    input  wire [2:0]  in_slot,
    input  wire [11:0] in_data,
    input  wire [13:0] gas_quotient,

    input  wire        cross_valid,
    input  wire [5:0]  cross_mu,
    input  wire [9:0]  cross_index,

    output reg         word_valid,
    output reg  [13:0] word_value,
    output reg  [2:0]  word_slot,
    output reg  [9:0]  word_index,
    output reg         word_begin
);

    localparam HISTORY = TAPS - 1;
    // frames between the crossing frame and the frame of the last tap
    localparam AHEAD = TAPS - (TAPS - 1) / 2 - 2;
    // two passes a word, so that each multiplier serves two taps
    localparam PAIRS = (TAPS + 1) / 2;
    localparam PADDED = 2 * PAIRS;

    genvar channel;
    genvar tap;
    integer entry;

    // incoming word
    wire        frame_start = in_valid && in_slot == 3'd0;
    wire        restart = frame_start && in_first;
    wire        gas_word = in_slot == 3'd3;
    wire        point_word = in_valid && (gas_word || in_slot[2]);
    wire [13:0] sample = gas_word ? gas_quotient : {in_data, 2'b00};

    // points waiting for their last tap, entry 0 completes in the current frame
    reg  [AHEAD:0] pending_valid;
    reg  [5:0]     pending_mu [0:AHEAD];
    reg  [9:0]     pending_index [0:AHEAD];
    reg  [5:0]     current_mu;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= {(AHEAD + 1){1'b0}};
            for (entry = 0; entry <= AHEAD; entry = entry + 1) begin
                pending_mu[entry] <= 6'd0;
                pending_index[entry] <= 10'd0;
            end
        end else begin
            if (restart) begin
                pending_valid <= {(AHEAD + 1){1'b0}};
            end else if (frame_start) begin
                for (entry = 0; entry < AHEAD; entry = entry + 1) begin
                    pending_valid[entry] <= pending_valid[entry+1];
                    pending_mu[entry] <= pending_mu[entry+1];
                    pending_index[entry] <= pending_index[entry+1];
                end
                pending_valid[AHEAD] <= 1'b0;
            end
            if (cross_valid && !restart) begin
                pending_valid[AHEAD] <= 1'b1;
                pending_mu[AHEAD] <= cross_mu;
                pending_index[AHEAD] <= cross_index;
            end
        end
    end

    // coefficients of the current point, loaded whenever entry 0 changes
    generate
        if (AHEAD == 0) begin : g_current_now
            always @(*) begin
                current_mu = cross_valid ? cross_mu : pending_mu[0];
            end
        end else begin : g_current_later
            always @(*) begin
                current_mu = frame_start ? pending_mu[1] : pending_mu[0];
            end
        end
    endgenerate

    wire [18*TAPS-1:0] rom_coeffs;
    wire               coeff_clk;
    reg  [18*TAPS-1:0] coeffs;

    interp_coeff_rom #(.TAPS(TAPS)) u_rom (
        .mu     (current_mu),
        .coeffs (rom_coeffs)
    );

    clock_gate u_coeff_gate (
        .clk     (clk),
        .enable  (frame_start || cross_valid),
        .scan_en (scan_en),
        .gclk    (coeff_clk)
    );

    always @(posedge coeff_clk) begin
        coeffs <= rom_coeffs;
    end

    // sample history, oldest first; samples before frame 0 read 0
    wire [5*14*HISTORY-1:0] history;

    generate
        for (channel = 0; channel < 5; channel = channel + 1) begin : g_history
            localparam [2:0] SLOT = channel + 3;
            localparam       BITS = channel == 0 ? 14 : 12;
            wire             history_clk;
            reg  [BITS-1:0]  value [0:HISTORY-1];

            clock_gate u_gate (
                .clk     (clk),
                .enable  (restart || (in_valid && in_slot == SLOT)),
                .scan_en (scan_en),
                .gclk    (history_clk)
            );

            for (tap = 0; tap < HISTORY; tap = tap + 1) begin : g_tap
                always @(posedge history_clk or negedge rst_n) begin
                    if (!rst_n)
                        value[tap] <= {BITS{1'b0}};
                    else if (restart)
                        value[tap] <= {BITS{1'b0}};
                    else if (tap == HISTORY - 1)
                        value[tap] <= sample[13:14-BITS];
                    else
                        value[tap] <= value[tap+1];
                end

                if (channel == 0) begin : g_gas
                    assign history[14*(HISTORY*channel+tap) +: 14] = value[tap];
                end else begin : g_sample
                    assign history[14*(HISTORY*channel+tap) +: 14] = {value[tap], 2'b00};
                end
            end
        end
    endgenerate

    // operands of a point word
    wire                  due = point_word && pending_valid[0];
    reg  [14*HISTORY-1:0] selected_history;
    wire                  operand_clk;
    wire [13:0]           operand [0:PADDED-1];

    always @(*) begin
        case (in_slot)
            3'd4:    selected_history = history[14*HISTORY*1 +: 14*HISTORY];
            3'd5:    selected_history = history[14*HISTORY*2 +: 14*HISTORY];
            3'd6:    selected_history = history[14*HISTORY*3 +: 14*HISTORY];
            3'd7:    selected_history = history[14*HISTORY*4 +: 14*HISTORY];
            default: selected_history = history[0 +: 14*HISTORY];
        endcase
    end

    clock_gate u_operand_gate (
        .clk     (clk),
        .enable  (due),
        .scan_en (scan_en),
        .gclk    (operand_clk)
    );

    generate
        for (tap = 0; tap < PADDED; tap = tap + 1) begin : g_operand
            if (tap < HISTORY) begin : g_old
                reg [13:0] value;

                always @(posedge operand_clk) begin
                    value <= selected_history[14*tap +: 14];
                end

                assign operand[tap] = value;
            end else if (tap == HISTORY) begin : g_new
                reg [13:0] value;

                always @(posedge operand_clk) begin
                    value <= sample;
                end

                assign operand[tap] = value;
            end else begin : g_pad
                assign operand[tap] = 14'd0;
            end
        end
    endgenerate

    // schedule: products of the first pass, then of the second pass, sum, saturation
    reg        pass_first;
    reg        pass_second;
    reg        summed;
    reg        word_due;
    reg        word_restart;
    reg  [2:0] word_kind;
    reg  [9:0] word_point;
    reg        sum_due;
    reg        sum_restart;
    reg  [2:0] sum_kind;
    reg  [9:0] sum_point;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_first <= 1'b0;
            pass_second <= 1'b0;
            summed <= 1'b0;
            word_due <= 1'b0;
            word_restart <= 1'b0;
            word_kind <= 3'd0;
            word_point <= 10'd0;
            sum_due <= 1'b0;
            sum_restart <= 1'b0;
            sum_kind <= 3'd0;
            sum_point <= 10'd0;
        end else begin
            pass_first <= in_valid;
            pass_second <= pass_first;
            summed <= pass_second;
            if (in_valid) begin
                word_due <= due;
                word_restart <= restart;
                word_kind <= in_slot;
                word_point <= pending_index[0];
            end
            if (pass_second) begin
                sum_due <= word_due;
                sum_restart <= word_restart;
                sum_kind <= word_kind;
                sum_point <= word_point;
            end
        end
    end

    // products, split at bit 7 of the sample so that each multiplier is 18 x 7
    reg  signed [24:0] product_high [0:PAIRS-1];
    reg  signed [25:0] product_low [0:PAIRS-1];
    wire signed [33:0] pass_sum;

    generate
        for (tap = 0; tap < PAIRS; tap = tap + 1) begin : g_multiply
            wire signed [17:0] coeff_first = coeffs[18*tap +: 18];
            wire signed [17:0] coeff_second;
            wire signed [17:0] coeff = pass_first ? coeff_first : coeff_second;
            wire        [13:0] value = pass_first ? operand[tap] : operand[PAIRS+tap];
            wire signed [6:0]  value_high = value[13:7];
            wire signed [7:0]  value_low = {1'b0, value[6:0]};

            if (PAIRS + tap < TAPS) begin : g_second
                assign coeff_second = coeffs[18*(PAIRS+tap) +: 18];
            end else begin : g_pad
                assign coeff_second = 18'sd0;
            end

            always @(posedge clk) begin
                product_high[tap] <= coeff * value_high;
                product_low[tap] <= coeff * value_low;
            end
        end
    endgenerate

    wire signed [33:0] term [0:PADDED-1];

    generate
        for (tap = 0; tap < PAIRS; tap = tap + 1) begin : g_term
            assign term[2*tap] = {{2{product_high[tap][24]}}, product_high[tap], 7'd0};
            assign term[2*tap+1] = {{8{product_low[tap][25]}}, product_low[tap]};
        end

        if (PAIRS == 1) begin : g_sum1
            assign pass_sum = term[0] + term[1];
        end else if (PAIRS == 2) begin : g_sum2
            assign pass_sum = term[0] + term[1] + term[2] + term[3];
        end else begin : g_sum3
            assign pass_sum = term[0] + term[1] + term[2] + term[3] + term[4] + term[5];
        end
    endgenerate

    reg signed [33:0] sum;

    always @(posedge clk) begin
        if (pass_second)
            sum <= pass_sum;
        else if (summed)
            sum <= sum + pass_sum + 34'sd8192;
    end

    // rounding shift and saturation
    reg summed_late;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            summed_late <= 1'b0;
        else
            summed_late <= summed;
    end

    wire signed [19:0] shifted = sum[33:14];
    wire               above = shifted > 20'sd8191;
    wire               below = shifted < -20'sd8191;
    wire        [13:0] limited = above ? 14'd8191 : below ? -14'd8191 : shifted[13:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_begin <= 1'b0;
            word_value <= 14'd0;
            word_slot <= 3'd0;
            word_index <= 10'd0;
        end else begin
            word_valid <= summed_late && sum_due;
            word_begin <= summed_late && sum_restart;
            if (summed_late) begin
                word_value <= limited;
                word_slot <= sum_kind;
                word_index <= sum_point;
            end
        end
    end

endmodule
