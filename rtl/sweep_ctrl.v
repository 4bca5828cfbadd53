module sweep_ctrl (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sweep_start_sync,
    input  wire        acq_en,
    input  wire        adc_reset,

    input  wire        word_valid,
    input  wire        word_frame,
    output wire        slot_mode,
    output wire        sample_live,
    output wire        sample_first,
    input  wire        record_done,

    input  wire        bist_start_req,
    input  wire        bist_busy,
    output reg         bist_go,

    output reg         process_start,
    input  wire        process_done,
    output reg         sweep_full_end,
    output reg         sweep_abort,

    output reg         trailer_req,
    output reg         trailer_short,
    output reg  [15:0] trailer_number,
    input  wire        trailer_sent,

    output reg  [15:0] sweep_number,
    output reg  [1:0]  state,
    output wire        stream_idle,

    output reg         evt_short_sweep,
    output reg         evt_sweep_refused,
    output reg         evt_sweep_done,
    output reg         evt_bist_refused
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] ACQUISITION = 2'd1;
    localparam [1:0] PROCESSING = 2'd2;
    localparam [1:0] BIST = 2'd3;

    // the last word of a sweep reaches the east port 32 cycles after its pop
    localparam [5:0] DRAIN_CYCLES = 6'd31;

    reg        start_level;
    reg        armed;
    reg        running;
    reg        processing;
    reg        result_owed;
    reg        short_owed;
    reg  [5:0] drain_count;
    reg [15:0] short_number;
    reg        second_owed;
    reg  [5:0] second_drain;
    reg [15:0] second_number;
    reg  [5:0] live_count;
    reg        trailer_busy;
    reg        bist_active;
    reg        bist_seen;
    reg  [1:0] short_recent;

    // start, stop and end of a sweep
    wire start_edge = sweep_start_sync && !start_level;
    wire start_allowed = acq_en && !adc_reset;
    wire start_state = state == IDLE || state == ACQUISITION;
    // The record writer still takes the words that reach it up to a cycle after
    // sweep_abort, so the last record write of a sweep that a restart ended short
    // can follow the restart by two cycles. It must not end the new sweep.
    wire full_end = running && record_done && short_recent == 2'b00;
    wire begin_now = armed && word_valid && word_frame && start_allowed && !full_end;
    wire stop_now = running && !start_allowed && !full_end;
    wire short_end = stop_now || (begin_now && running);
    wire trailer_owed = short_owed || second_owed || (trailer_busy && trailer_short);

    // An edge is taken only when it can start a sweep of its own. While a start is pending, in
    // the cycle of a full end and until a short trailer has left it is refused, so that every
    // edge is either taken or reported and at most one short trailer is owed when a sweep begins.
    wire start_refused = start_edge && (armed || full_end || !start_allowed || !start_state || trailer_owed);

    // A frame word popped in the cycle of the start edge begins the sweep in the next
    // cycle, before armed is set, so the slot rule already holds in that cycle.
    assign slot_mode = armed || running || start_edge;
    assign sample_first = begin_now;
    assign sample_live = word_valid && ((running && !stop_now) || begin_now);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_level <= 1'b0;
            armed <= 1'b0;
            running <= 1'b0;
            sweep_number <= 16'd0;
            short_recent <= 2'b00;
        end else begin
            start_level <= sweep_start_sync;
            short_recent <= {short_recent[0], short_end};
            if (begin_now || full_end || !start_allowed || !start_state)
                armed <= 1'b0;
            else if (start_edge && !start_refused)
                armed <= 1'b1;
            if (begin_now)
                running <= 1'b1;
            else if (full_end || stop_now)
                running <= 1'b0;
            if (begin_now)
                sweep_number <= sweep_number + 16'd1;
        end
    end

    // processing of a full sweep
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            processing <= 1'b0;
            result_owed <= 1'b0;
            process_start <= 1'b0;
            sweep_full_end <= 1'b0;
        end else begin
            process_start <= full_end;
            sweep_full_end <= full_end;
            if (full_end)
                processing <= 1'b1;
            else if (trailer_sent && trailer_busy && !trailer_short)
                processing <= 1'b0;
            if (processing && process_done)
                result_owed <= 1'b1;
            else if (trailer_req && !trailer_short)
                result_owed <= 1'b0;
        end
    end

    // trailers
    // A short trailer waits until the last word of its sweep has passed the east port. A sweep
    // that began with one owed can end short before that one has left, so a second is held with
    // its own number and drain, and leaves after the first.
    wire trailer_free = !trailer_busy && !trailer_req;
    wire first_request = trailer_free && short_owed && drain_count == 6'd0;
    wire second_request = trailer_free && !short_owed && second_owed && second_drain == 6'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            short_owed <= 1'b0;
            drain_count <= 6'd0;
            short_number <= 16'd0;
            second_owed <= 1'b0;
            second_drain <= 6'd0;
            second_number <= 16'd0;
            trailer_busy <= 1'b0;
            trailer_req <= 1'b0;
            trailer_short <= 1'b0;
            trailer_number <= 16'd0;
        end else begin
            trailer_req <= 1'b0;
            if (short_end && !short_owed) begin
                short_owed <= 1'b1;
                drain_count <= DRAIN_CYCLES;
                short_number <= sweep_number;
            end else if (drain_count != 6'd0) begin
                drain_count <= drain_count - 6'd1;
            end
            if (short_end && short_owed) begin
                second_owed <= 1'b1;
                second_drain <= DRAIN_CYCLES;
                second_number <= sweep_number;
            end else if (second_drain != 6'd0) begin
                second_drain <= second_drain - 6'd1;
            end
            if (trailer_sent)
                trailer_busy <= 1'b0;
            if (first_request) begin
                trailer_req <= 1'b1;
                trailer_short <= 1'b1;
                trailer_busy <= 1'b1;
                trailer_number <= short_number;
                short_owed <= 1'b0;
            end else if (second_request) begin
                trailer_req <= 1'b1;
                trailer_short <= 1'b1;
                trailer_busy <= 1'b1;
                trailer_number <= second_number;
                second_owed <= 1'b0;
            end else if (trailer_free && result_owed && !short_owed && !second_owed) begin
                trailer_req <= 1'b1;
                trailer_short <= 1'b0;
                trailer_busy <= 1'b1;
                trailer_number <= sweep_number;
            end
        end
    end

    // memory test
    wire bist_allowed = state == IDLE && !acq_en;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_active <= 1'b0;
            bist_seen <= 1'b0;
            bist_go <= 1'b0;
        end else begin
            bist_go <= bist_start_req && bist_allowed;
            if (bist_start_req && bist_allowed) begin
                bist_active <= 1'b1;
                bist_seen <= 1'b0;
            end else if (bist_active && bist_busy) begin
                bist_seen <= 1'b1;
            end else if (bist_active && bist_seen) begin
                bist_active <= 1'b0;
            end
        end
    end

    // state and pipeline occupancy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            live_count <= 6'd0;
        end else begin
            if (bist_active || (bist_start_req && bist_allowed))
                state <= BIST;
            else if (processing || full_end)
                state <= PROCESSING;
            else if (running || begin_now || short_end || trailer_owed)
                state <= ACQUISITION;
            else
                state <= IDLE;
            if (sample_live)
                live_count <= DRAIN_CYCLES;
            else if (live_count != 6'd0)
                live_count <= live_count - 6'd1;
        end
    end

    assign stream_idle = live_count == 6'd0;

    // events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_abort <= 1'b0;
            evt_short_sweep <= 1'b0;
            evt_sweep_refused <= 1'b0;
            evt_sweep_done <= 1'b0;
            evt_bist_refused <= 1'b0;
        end else begin
            sweep_abort <= short_end;
            evt_short_sweep <= short_end;
            evt_sweep_refused <= (start_refused && acq_en) || (armed && (full_end || (adc_reset && acq_en)));
            evt_sweep_done <= trailer_sent && trailer_busy && !trailer_short;
            evt_bist_refused <= bist_start_req && !bist_allowed;
        end
    end

endmodule
