`define SHARED(path) always @* begin if (first_step) assume (gold.path == mutant.path); assert (gold.path == mutant.path); end

module gas_lines_77_miter (
    (* gclk *) input wire step,
    input wire clk,
    input wire rst_n,
    input wire scan_en,
    input wire clk_east,
    input wire [5:0] fifo_count,
    input wire [11:0] head_data,
    input wire head_frame,
    input wire sweep_start_sync,
    input wire acq_en,
    input wire adc_reset,
    input wire [15:0] grid_step,
    input wire bist_start_req,
    input wire bist_busy,
    input wire [9:0] gas_win0_first,
    input wire [9:0] gas_win0_len,
    input wire [9:0] gas_win1_first,
    input wire [9:0] gas_win1_len,
    input wire mag_valid,
    input wire [1:0] mag_channel,
    input wire [8:0] mag_bin,
    input wire [15:0] mag_value,
    input wire [31:0] spec0_rdata,
    input wire [31:0] spec1_rdata,
    input wire host_spec_req,
    input wire [9:0] host_spec_addr,
    input wire [8:0] peak_first,
    input wire [8:0] peak_last,
    input wire [15:0] scale,
    input wire freeze_req
);

    wire rst_n_core;
    wire pop;
    wire bist_go;
    wire process_start;
    wire [15:0] sweep_number;
    wire [1:0] state;
    wire evt_short_sweep;
    wire evt_sweep_refused;
    wire evt_grid_error;
    wire evt_sweep_done;
    wire evt_bist_refused;
    wire [3:0] rec_wr_req;
    wire [8:0] rec_wr_addr;
    wire [31:0] rec_wr_data;
    wire sweep_begin;
    wire sweep_full_end;
    wire sweep_abort;
    wire gas_point_valid;
    wire [9:0] gas_point_index;
    wire [13:0] gas_point_value;
    wire stream_valid;
    wire [13:0] stream_word;
    wire trailer_req;
    wire trailer_short;
    wire [15:0] trailer_number;
    wire east_slot_gold, east_slot_mutant;
    wire trailer_sent_gold, trailer_sent_mutant;
    wire east_div_source_gold, east_div_source_mutant;
    wire [13:0] east_data_gold, east_data_mutant;
    wire east_valid_gold, east_valid_mutant;
    wire mag_ready_gold, mag_ready_mutant;
    wire spec0_req_gold, spec0_req_mutant;
    wire spec0_we_gold, spec0_we_mutant;
    wire [8:0] spec0_addr_gold, spec0_addr_mutant;
    wire [31:0] spec0_wdata_gold, spec0_wdata_mutant;
    wire [31:0] spec0_wmask_gold, spec0_wmask_mutant;
    wire spec1_req_gold, spec1_req_mutant;
    wire spec1_we_gold, spec1_we_mutant;
    wire [8:0] spec1_addr_gold, spec1_addr_mutant;
    wire [31:0] spec1_wdata_gold, spec1_wdata_mutant;
    wire [31:0] spec1_wmask_gold, spec1_wmask_mutant;
    wire host_spec_ack_gold, host_spec_ack_mutant;
    wire [31:0] host_spec_data_gold, host_spec_data_mutant;
    wire frozen_gold, frozen_mutant;
    wire [15:0] spec_sweep_gold, spec_sweep_mutant;
    wire [17:0] span_gold, span_mutant;
    wire span_bad_gold, span_bad_mutant;
    wire [27:0] dist0_gold, dist0_mutant;
    wire [27:0] dist1_gold, dist1_mutant;
    wire [27:0] dist2_gold, dist2_mutant;
    wire [27:0] dist3_gold, dist3_mutant;
    wire dist_valid_gold, dist_valid_mutant;
    wire process_done_gold, process_done_mutant;

    reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_n_sync (rst_n_core)
    );

    // The mutant's back runs on the RTL's front. The front reads the back only through
    // east_slot, trailer_sent and process_done, which are outputs checked below, so one
    // copy of it stands for both.
    gas_lines_stream_front front (
        .clk               (clk),
        .rst_n_core        (rst_n_core),
        .scan_en           (scan_en),
        .east_slot         (east_slot_gold),
        .trailer_sent      (trailer_sent_gold),
        .process_done      (process_done_gold),
        .fifo_count        (fifo_count),
        .head_data         (head_data),
        .head_frame        (head_frame),
        .pop               (pop),
        .sweep_start_sync  (sweep_start_sync),
        .acq_en            (acq_en),
        .adc_reset         (adc_reset),
        .grid_step         (grid_step),
        .bist_start_req    (bist_start_req),
        .bist_busy         (bist_busy),
        .bist_go           (bist_go),
        .process_start     (process_start),
        .sweep_number      (sweep_number),
        .state             (state),
        .evt_short_sweep   (evt_short_sweep),
        .evt_sweep_refused (evt_sweep_refused),
        .evt_grid_error    (evt_grid_error),
        .evt_sweep_done    (evt_sweep_done),
        .evt_bist_refused  (evt_bist_refused),
        .rec_wr_req        (rec_wr_req),
        .rec_wr_addr       (rec_wr_addr),
        .rec_wr_data       (rec_wr_data),
        .sweep_begin       (sweep_begin),
        .sweep_full_end    (sweep_full_end),
        .sweep_abort       (sweep_abort),
        .gas_point_valid   (gas_point_valid),
        .gas_point_index   (gas_point_index),
        .gas_point_value   (gas_point_value),
        .stream_valid      (stream_valid),
        .stream_word       (stream_word),
        .trailer_req       (trailer_req),
        .trailer_short     (trailer_short),
        .trailer_number    (trailer_number)
    );

    gas_lines_stream_back gold (
        .clk             (clk),
        .rst_n_core      (rst_n_core),
        .clk_east        (clk_east),
        .east_slot       (east_slot_gold),
        .trailer_sent    (trailer_sent_gold),
        .east_div_source (east_div_source_gold),
        .east_data       (east_data_gold),
        .east_valid      (east_valid_gold),
        .stream_valid    (stream_valid),
        .stream_word     (stream_word),
        .trailer_req     (trailer_req),
        .trailer_short   (trailer_short),
        .trailer_number  (trailer_number),
        .sweep_begin     (sweep_begin),
        .sweep_full_end  (sweep_full_end),
        .sweep_abort     (sweep_abort),
        .gas_point_valid (gas_point_valid),
        .gas_point_index (gas_point_index),
        .gas_point_value (gas_point_value),
        .process_start   (process_start),
        .sweep_number    (sweep_number),
        .gas_win0_first  (gas_win0_first),
        .gas_win0_len    (gas_win0_len),
        .gas_win1_first  (gas_win1_first),
        .gas_win1_len    (gas_win1_len),
        .mag_valid       (mag_valid),
        .mag_channel     (mag_channel),
        .mag_bin         (mag_bin),
        .mag_value       (mag_value),
        .mag_ready       (mag_ready_gold),
        .spec0_req       (spec0_req_gold),
        .spec0_we        (spec0_we_gold),
        .spec0_addr      (spec0_addr_gold),
        .spec0_wdata     (spec0_wdata_gold),
        .spec0_wmask     (spec0_wmask_gold),
        .spec0_rdata     (spec0_rdata),
        .spec1_req       (spec1_req_gold),
        .spec1_we        (spec1_we_gold),
        .spec1_addr      (spec1_addr_gold),
        .spec1_wdata     (spec1_wdata_gold),
        .spec1_wmask     (spec1_wmask_gold),
        .spec1_rdata     (spec1_rdata),
        .host_spec_req   (host_spec_req),
        .host_spec_addr  (host_spec_addr),
        .host_spec_ack   (host_spec_ack_gold),
        .host_spec_data  (host_spec_data_gold),
        .peak_first      (peak_first),
        .peak_last       (peak_last),
        .scale           (scale),
        .freeze_req      (freeze_req),
        .frozen          (frozen_gold),
        .spec_sweep      (spec_sweep_gold),
        .span            (span_gold),
        .span_bad        (span_bad_gold),
        .dist0           (dist0_gold),
        .dist1           (dist1_gold),
        .dist2           (dist2_gold),
        .dist3           (dist3_gold),
        .dist_valid      (dist_valid_gold),
        .process_done    (process_done_gold)
    );

    gas_lines_stream_back_mutant mutant (
        .clk             (clk),
        .rst_n_core      (rst_n_core),
        .clk_east        (clk_east),
        .east_slot       (east_slot_mutant),
        .trailer_sent    (trailer_sent_mutant),
        .east_div_source (east_div_source_mutant),
        .east_data       (east_data_mutant),
        .east_valid      (east_valid_mutant),
        .stream_valid    (stream_valid),
        .stream_word     (stream_word),
        .trailer_req     (trailer_req),
        .trailer_short   (trailer_short),
        .trailer_number  (trailer_number),
        .sweep_begin     (sweep_begin),
        .sweep_full_end  (sweep_full_end),
        .sweep_abort     (sweep_abort),
        .gas_point_valid (gas_point_valid),
        .gas_point_index (gas_point_index),
        .gas_point_value (gas_point_value),
        .process_start   (process_start),
        .sweep_number    (sweep_number),
        .gas_win0_first  (gas_win0_first),
        .gas_win0_len    (gas_win0_len),
        .gas_win1_first  (gas_win1_first),
        .gas_win1_len    (gas_win1_len),
        .mag_valid       (mag_valid),
        .mag_channel     (mag_channel),
        .mag_bin         (mag_bin),
        .mag_value       (mag_value),
        .mag_ready       (mag_ready_mutant),
        .spec0_req       (spec0_req_mutant),
        .spec0_we        (spec0_we_mutant),
        .spec0_addr      (spec0_addr_mutant),
        .spec0_wdata     (spec0_wdata_mutant),
        .spec0_wmask     (spec0_wmask_mutant),
        .spec0_rdata     (spec0_rdata),
        .spec1_req       (spec1_req_mutant),
        .spec1_we        (spec1_we_mutant),
        .spec1_addr      (spec1_addr_mutant),
        .spec1_wdata     (spec1_wdata_mutant),
        .spec1_wmask     (spec1_wmask_mutant),
        .spec1_rdata     (spec1_rdata),
        .host_spec_req   (host_spec_req),
        .host_spec_addr  (host_spec_addr),
        .host_spec_ack   (host_spec_ack_mutant),
        .host_spec_data  (host_spec_data_mutant),
        .peak_first      (peak_first),
        .peak_last       (peak_last),
        .scale           (scale),
        .freeze_req      (freeze_req),
        .frozen          (frozen_mutant),
        .spec_sweep      (spec_sweep_mutant),
        .span            (span_mutant),
        .span_bad        (span_bad_mutant),
        .dist0           (dist0_mutant),
        .dist1           (dist1_mutant),
        .dist2           (dist2_mutant),
        .dist3           (dist3_mutant),
        .dist_valid      (dist_valid_mutant),
        .process_done    (process_done_mutant)
    );

    // pins: functional mode, reset for the first two core cycles
    reg [1:0] cycle = 2'd0;

    always @(posedge clk)
        if (cycle != 2'd3)
            cycle <= cycle + 2'd1;

    always @* begin
        assume (!scan_en);
        if (cycle < 2'd2)
            assume (!rst_n);
    end

    reg first_step = 1'b1;

    always @(posedge step)
        first_step <= 1'b0;

    // outputs of the back, and with them what the front reads of it
    always @* begin
        assert (east_slot_gold == east_slot_mutant);
        assert (trailer_sent_gold == trailer_sent_mutant);
        assert (east_div_source_gold == east_div_source_mutant);
        assert (east_data_gold == east_data_mutant);
        assert (east_valid_gold == east_valid_mutant);
        assert (mag_ready_gold == mag_ready_mutant);
        assert (spec0_req_gold == spec0_req_mutant);
        assert (spec0_we_gold == spec0_we_mutant);
        assert (spec0_addr_gold == spec0_addr_mutant);
        assert (spec0_wdata_gold == spec0_wdata_mutant);
        assert (spec0_wmask_gold == spec0_wmask_mutant);
        assert (spec1_req_gold == spec1_req_mutant);
        assert (spec1_we_gold == spec1_we_mutant);
        assert (spec1_addr_gold == spec1_addr_mutant);
        assert (spec1_wdata_gold == spec1_wdata_mutant);
        assert (spec1_wmask_gold == spec1_wmask_mutant);
        assert (host_spec_ack_gold == host_spec_ack_mutant);
        assert (host_spec_data_gold == host_spec_data_mutant);
        assert (frozen_gold == frozen_mutant);
        assert (spec_sweep_gold == spec_sweep_mutant);
        assert (span_gold == span_mutant);
        assert (span_bad_gold == span_bad_mutant);
        assert (dist0_gold == dist0_mutant);
        assert (dist1_gold == dist1_mutant);
        assert (dist2_gold == dist2_mutant);
        assert (dist3_gold == dist3_mutant);
        assert (dist_valid_gold == dist_valid_mutant);
        assert (process_done_gold == process_done_mutant);
    end

    // every register of the back but bit 9 of index0 is shared
    `SHARED(u_east.east_data_reg)
    `SHARED(u_east.east_div_reg)
    `SHARED(u_east.east_phase_reg)
    `SHARED(u_east.east_valid_reg)
    `SHARED(u_east.slot_data)
    `SHARED(u_east.slot_valid)
    `SHARED(u_east.trailer_active)
    `SHARED(u_east.trailer_index)
    `SHARED(u_east.trailer_number_reg)
    `SHARED(u_east.trailer_sent)
    `SHARED(u_east.trailer_short_reg)
    `SHARED(u_gas_lines.center0)
    `SHARED(u_gas_lines.center1)
    `SHARED(u_gas_lines.first0)
    `SHARED(u_gas_lines.first1)
    `SHARED(u_gas_lines.found0)
    `SHARED(u_gas_lines.found1)
    `SHARED(u_gas_lines.index1)
    `SHARED(u_gas_lines.left0)
    `SHARED(u_gas_lines.left1)
    `SHARED(u_gas_lines.length0)
    `SHARED(u_gas_lines.length1)
    `SHARED(u_gas_lines.lines_ready)
    `SHARED(u_gas_lines.previous)
    `SHARED(u_gas_lines.right0)
    `SHARED(u_gas_lines.right1)
    `SHARED(u_gas_lines.right_pending0)
    `SHARED(u_gas_lines.right_pending1)
    `SHARED(u_gas_lines.searching_sweep)
    `SHARED(u_spectrum_peak.buffer_count)
    `SHARED(u_spectrum_peak.buffer_read)
    `SHARED(u_spectrum_peak.buffer_write)
    `SHARED(u_spectrum_peak.channel)
    `SHARED(u_spectrum_peak.dist0)
    `SHARED(u_spectrum_peak.dist1)
    `SHARED(u_spectrum_peak.dist2)
    `SHARED(u_spectrum_peak.dist3)
    `SHARED(u_spectrum_peak.dist_valid)
    `SHARED(u_spectrum_peak.first_bin)
    `SHARED(u_spectrum_peak.found)
    `SHARED(u_spectrum_peak.frozen)
    `SHARED(u_spectrum_peak.host_addr)
    `SHARED(u_spectrum_peak.host_pending)
    `SHARED(u_spectrum_peak.host_spec_ack)
    `SHARED(u_spectrum_peak.host_spec_data)
    `SHARED(u_spectrum_peak.host_wait)
    `SHARED(u_spectrum_peak.host_wait_bank)
    `SHARED(u_spectrum_peak.interpolate_start)
    `SHARED(u_spectrum_peak.last_bin)
    `SHARED(u_spectrum_peak.multiply_start)
    `SHARED(u_spectrum_peak.peak)
    `SHARED(u_spectrum_peak.peak_bin)
    `SHARED(u_spectrum_peak.peak_center)
    `SHARED(u_spectrum_peak.peak_channel)
    `SHARED(u_spectrum_peak.peak_left)
    `SHARED(u_spectrum_peak.peak_pending)
    `SHARED(u_spectrum_peak.peak_right)
    `SHARED(u_spectrum_peak.position0)
    `SHARED(u_spectrum_peak.previous)
    `SHARED(u_spectrum_peak.process_done)
    `SHARED(u_spectrum_peak.processing)
    `SHARED(u_spectrum_peak.result0)
    `SHARED(u_spectrum_peak.result1)
    `SHARED(u_spectrum_peak.result2)
    `SHARED(u_spectrum_peak.right_pending)
    `SHARED(u_spectrum_peak.scale_hold)
    `SHARED(u_spectrum_peak.source)
    `SHARED(u_spectrum_peak.span)
    `SHARED(u_spectrum_peak.span_bad)
    `SHARED(u_spectrum_peak.span_bad_work)
    `SHARED(u_spectrum_peak.span_pending)
    `SHARED(u_spectrum_peak.span_work)
    `SHARED(u_spectrum_peak.spec_sweep)
    `SHARED(u_spectrum_peak.state)
    `SHARED(u_spectrum_peak.sweep_hold)
    `SHARED(u_spectrum_peak.u_distance_calc.distance)
    `SHARED(u_spectrum_peak.u_distance_calc.done)
    `SHARED(u_spectrum_peak.u_distance_calc.high)
    `SHARED(u_spectrum_peak.u_distance_calc.low)
    `SHARED(u_spectrum_peak.u_distance_calc.multiplicand)
    `SHARED(u_spectrum_peak.u_distance_calc.span_hold)
    `SHARED(u_spectrum_peak.u_distance_calc.state)
    `SHARED(u_spectrum_peak.u_distance_calc.step)
    `SHARED(u_spectrum_peak.u_three_point.delta)
    `SHARED(u_spectrum_peak.u_three_point.denominator)
    `SHARED(u_spectrum_peak.u_three_point.divisor)
    `SHARED(u_spectrum_peak.u_three_point.done)
    `SHARED(u_spectrum_peak.u_three_point.numerator)
    `SHARED(u_spectrum_peak.u_three_point.quotient)
    `SHARED(u_spectrum_peak.u_three_point.remainder)
    `SHARED(u_spectrum_peak.u_three_point.saturated)
    `SHARED(u_spectrum_peak.u_three_point.state)
    `SHARED(u_spectrum_peak.u_three_point.step)
    `SHARED(u_gas_lines.index0[8:0])
    `SHARED(u_spectrum_peak.buffer[0])
    `SHARED(u_spectrum_peak.buffer[1])
    `SHARED(u_spectrum_peak.buffer[2])
    `SHARED(u_spectrum_peak.buffer[3])

    always @*
        if (first_step)
            assume (gold.u_gas_lines.index0[9] == mutant.u_gas_lines.index0[9]);

    genvar index;

    wire east_slot = east_slot_gold;
    wire [2:0] peak_state = gold.u_spectrum_peak.state;
    wire [1:0] divider_state = gold.u_spectrum_peak.u_three_point.state;

    // cycles since the spectrum peak's last result, and the divider's cycles to idle
    reg [5:0] done_age;

    always @(posedge clk or negedge rst_n_core)
        if (!rst_n_core)
            done_age <= 6'd63;
        else if (gold.u_spectrum_peak.process_done)
            done_age <= 6'd1;
        else if (done_age != 6'd63)
            done_age <= done_age + 6'd1;

    wire [5:0] since_done = gold.u_spectrum_peak.process_done ? 6'd0 : done_age;
    wire [3:0] divider_left = divider_state == 2'd1 ? 4'd10
        : divider_state == 2'd2 ? {1'b0, gold.u_spectrum_peak.u_three_point.step} + 4'd2
        : divider_state == 2'd3 ? 4'd1 : 4'd0;
    wire index_differs = gold.u_gas_lines.index0[9] != mutant.u_gas_lines.index0[9];
    wire [8:0] delay_first = {
        front.u_sample_delay.g_stage[8].data[15], front.u_sample_delay.g_stage[7].data[15],
        front.u_sample_delay.g_stage[6].data[15], front.u_sample_delay.g_stage[5].data[15],
        front.u_sample_delay.g_stage[4].data[15], front.u_sample_delay.g_stage[3].data[15],
        front.u_sample_delay.g_stage[2].data[15], front.u_sample_delay.g_stage[1].data[15],
        front.u_sample_delay.g_stage[0].data[15]};
    wire begin_token = (front.u_sample_delay.stage_valid & delay_first) != 9'd0
        || (front.u_sample_delay.out_valid && front.u_sample_delay.out_data[15])
        || (front.u_interpolator.word_restart && (front.u_interpolator.pass_first || front.u_interpolator.pass_second))
        || (front.u_interpolator.sum_restart && (front.u_interpolator.summed || front.u_interpolator.summed_late))
        || front.u_interpolator.word_begin || front.u_writer.sweep_begin;

    always @* if (rst_n_core) begin
        // slot phase of the stream
        if ((front.u_control.running || front.u_control.armed) && front.u_reader.word_valid)
            assert (!east_slot);
        if (front.u_sample_delay.out_valid)
            assert (!east_slot);
        if (front.u_interpolator.pass_first || front.u_interpolator.summed || front.u_interpolator.word_valid
                || front.u_interpolator.word_begin)
            assert (east_slot);
        if (front.u_interpolator.pass_second || front.u_interpolator.summed_late)
            assert (!east_slot);
        if (front.u_writer.gas_point_valid || front.u_writer.sweep_begin || front.u_writer.record_done)
            assert (!east_slot);
        if (front.u_control.sweep_full_end || front.u_control.process_start)
            assert (east_slot);
        if (gold.u_spectrum_peak.span_pending && gold.u_gas_lines.lines_ready)
            assert (!east_slot);

        // the first line's interpolation ends on a cycle without a slot
        assert (gold.u_spectrum_peak.source != 2'd3);
        if (gold.u_spectrum_peak.u_three_point.done)
            assert (divider_state == 2'd0);
        if (peak_state == 3'd2)
            assert (gold.u_spectrum_peak.source == 2'd1);
        if (peak_state == 3'd1) begin
            assert (gold.u_spectrum_peak.source == 2'd0);
            assert (gold.u_gas_lines.found0);
            case (divider_state)
            2'd0: assert (gold.u_spectrum_peak.interpolate_start
                          ? east_slot && !gold.u_spectrum_peak.u_three_point.done
                          : gold.u_spectrum_peak.u_three_point.done && !east_slot);
            2'd1: assert (!east_slot);
            2'd2: assert (east_slot == gold.u_spectrum_peak.u_three_point.step[0]);
            default: assert (east_slot);
            endcase
        end
        if (peak_state == 3'd0) begin
            assert (!gold.u_spectrum_peak.interpolate_start);
            if (divider_left != 4'd0)
                assert ({1'b0, since_done} + {3'd0, divider_left} <= 7'd10);
            if (gold.u_spectrum_peak.u_three_point.done)
                assert (since_done <= 6'd10);
        end

        // the result trailer takes longer than the divider
        if (gold.u_spectrum_peak.process_done)
            assert (!gold.u_spectrum_peak.span_pending);
        if (since_done <= 6'd11)
            assert (front.u_control.processing && !front.u_control.process_start
                    && !gold.u_spectrum_peak.span_pending);
        if (gold.u_east.trailer_active) begin
            assert (gold.u_east.trailer_index <= 4'd11);
            assert (front.u_control.trailer_busy && !front.u_control.trailer_req
                    && front.u_control.trailer_short == gold.u_east.trailer_short_reg);
            if (!gold.u_east.trailer_short_reg && since_done <= 6'd11)
                assert (since_done >= 2 * gold.u_east.trailer_index + 2 + east_slot);
        end
        if (gold.u_east.trailer_sent) begin
            assert (!gold.u_east.trailer_active);
            assert (front.u_control.trailer_busy && !front.u_control.trailer_req
                    && front.u_control.trailer_short == gold.u_east.trailer_short_reg);
            if (!gold.u_east.trailer_short_reg)
                assert (since_done > 6'd11);
        end
        if (front.u_control.trailer_busy && !front.u_control.trailer_short)
            assert (front.u_control.trailer_req || gold.u_east.trailer_active || gold.u_east.trailer_sent);
        if (front.u_control.trailer_req && !front.u_control.trailer_short)
            assert (since_done >= 6'd2);
        if (front.u_control.result_owed)
            assert (since_done >= 6'd1);

        // the mutant's bit 9 is the RTL's on cycles without a slot while a line is found
        if (gold.u_gas_lines.found0)
            assert (index_differs == east_slot);

        // no sweep begins while the sweep controller processes
        if (front.u_control.processing)
            assert (!begin_token);
        if (gold.u_gas_lines.lines_ready)
            assert (!gold.u_gas_lines.searching_sweep);
    end

    always @* if (rst_n_core) begin
        assert (front.u_control.sweep_full_end == front.u_control.process_start);
        if (front.u_control.process_start)
            assert (front.u_control.short_recent == 2'b00);
        if (front.u_control.processing)
            assert (front.u_control.state == 2'd2 && !front.u_control.bist_active
                    && !front.u_control.running && !front.u_control.armed
                    && front.u_control.short_recent == 2'b00);
        if (front.u_control.running)
            assert (front.u_control.state == 2'd1 && !front.u_control.bist_active);
        if (front.u_control.bist_active)
            assert (front.u_control.state == 2'd3 && !front.u_control.armed);
        if (!front.u_control.processing)
            assert (!front.u_control.result_owed);
        if (front.u_control.trailer_req)
            assert (front.u_control.trailer_busy);
        if (front.u_control.trailer_busy && !front.u_control.trailer_short)
            assert (front.u_control.processing
                    && front.u_control.result_owed == front.u_control.trailer_req);
        if (gold.u_spectrum_peak.process_done) begin
            assert (front.u_control.processing && !front.u_control.result_owed);
            assert (!front.u_control.trailer_busy || front.u_control.trailer_short);
            assert (!front.u_control.trailer_req || front.u_control.trailer_short);
        end
        if (gold.u_spectrum_peak.span_pending || peak_state != 3'd0 || front.u_control.process_start) begin
            assert (front.u_control.processing);
            assert (!front.u_control.result_owed);
            assert (!front.u_control.trailer_busy || front.u_control.trailer_short);
            assert (!front.u_control.trailer_req || front.u_control.trailer_short);
            assert (!gold.u_spectrum_peak.process_done);
        end
        if (gold.u_spectrum_peak.span_pending)
            assert (peak_state == 3'd0 && !front.u_control.process_start);
        if (front.u_control.process_start)
            assert (peak_state == 3'd0);
    end


    // histories of the sweep control, and gaps at the interpolator and the record writer
    wire begin_now = front.u_control.begin_now;
    wire short_end = front.u_control.short_end;
    wire full_end = front.u_control.full_end;
    wire running = front.u_control.running;
    wire restart = front.u_interpolator.restart;
    wire frame_start = front.u_interpolator.frame_start;
    wire word_in = front.u_interpolator.in_valid;
    wire [2:0] word_in_slot = front.u_interpolator.in_slot;

    reg [47:1] begun;
    reg [24:1] ended_short;
    reg [24:1] ended_full;
    reg [24:1] was_running;
    reg [24:1] was_live;
    reg [5:0] restart_gap;
    reg [5:0] frame_gap;
    reg [5:0] word_gap;
    reg [2:0] last_slot;
    reg [5:0] word_begin_gap;
    reg [5:0] full_end_gap;

    always @(posedge clk or negedge rst_n_core)
        if (!rst_n_core) begin
            begun <= 47'd0;
            ended_short <= 24'd0;
            ended_full <= 24'd0;
            was_running <= 24'd0;
            was_live <= 24'd0;
            restart_gap <= 6'd63;
            frame_gap <= 6'd63;
            word_gap <= 6'd63;
            last_slot <= 3'd0;
            word_begin_gap <= 6'd63;
            full_end_gap <= 6'd63;
        end else begin
            begun <= {begun[46:1], begin_now};
            ended_short <= {ended_short[23:1], short_end};
            ended_full <= {ended_full[23:1], full_end};
            was_running <= {was_running[23:1], running};
            was_live <= {was_live[23:1], front.u_control.sample_live};
            restart_gap <= restart ? 6'd1 : restart_gap + {5'd0, restart_gap != 6'd63};
            frame_gap <= frame_start ? 6'd1 : frame_gap + {5'd0, frame_gap != 6'd63};
            word_gap <= word_in ? 6'd1 : word_gap + {5'd0, word_gap != 6'd63};
            if (word_in)
                last_slot <= word_in_slot;
            word_begin_gap <= front.u_interpolator.word_begin ? 6'd1
                : word_begin_gap + {5'd0, word_begin_gap != 6'd63};
            full_end_gap <= full_end ? 6'd1 : full_end_gap + {5'd0, full_end_gap != 6'd63};
        end

    // slot chain through the sample delay, oldest word first
    wire [2:0] stage_slot [0:8];
    wire [8:0] stage_first;
    wire [2:0] chain [0:9];

    assign chain[9] = word_in ? word_in_slot : last_slot;

    generate
        for (index = 0; index < 9; index = index + 1) begin : g_chain
            assign stage_slot[index] = front.u_sample_delay.g_stage[index].data[14:12];
            assign stage_first[index] = front.u_sample_delay.g_stage[index].data[15];
            // on a cycle without a slot the last stage holds the word at the interpolator input
            wire counted = front.u_sample_delay.stage_valid[index] && (index != 8 || east_slot);
            assign chain[index] = counted ? stage_slot[index] : chain[index+1];

            always @* if (rst_n_core) begin
                if (counted && stage_slot[index] != 3'd0)
                    assert (stage_slot[index] == chain[index+1] + 3'd1);
                assert ((front.u_sample_delay.stage_valid[index] && stage_first[index])
                        == (east_slot ? begun[2*index+1] : begun[2*index+2]));
                assert ((front.u_sample_delay.stage_valid[index] && stage_first[index]) ? stage_slot[index] == 3'd0 : 1'b1);
                assert (front.u_sample_delay.stage_valid[index]
                        == (east_slot ? was_live[2*index+1] : was_live[2*index+2]));
            end
        end

        for (index = 1; index <= 47; index = index + 1) begin : g_begun
            always @* if (rst_n_core && begun[index])
                assert (east_slot == index[0]);
        end

        for (index = 1; index <= 24; index = index + 1) begin : g_live
            always @* if (rst_n_core) begin
                if (was_live[index])
                    assert (east_slot == index[0]);
                if (begun[index])
                    assert (was_live[index]);
                if (was_live[index] && !begun[index])
                    assert (was_running[index]);
                if (begun[index] && was_running[index])
                    assert (ended_short[index]);
                if (was_live[index] && ended_short[index])
                    assert (begun[index]);
                // running drops only at a short or full end
                if (index > 1 && was_running[index] && !was_running[index-1])
                    assert (ended_short[index] || ended_full[index]);
            end
        end

        // the restart gap names the sweep begun behind it
        for (index = 1; index <= 29; index = index + 1) begin : g_restart
            always @* if (rst_n_core) begin
                if (restart_gap == index)
                    assert (begun[18+index]);
                if (begun[18+index])
                    assert (restart_gap <= index);
            end
        end

        for (index = 1; index <= 24; index = index + 1) begin : g_word_begin
            always @* if (rst_n_core) begin
                if (word_begin_gap == index)
                    assert (begun[23+index]);
                if (begun[23+index])
                    assert (word_begin_gap <= index);
                // no abort since the word_begin that opened the record
                if (front.u_writer.accept && index > 1 && word_begin_gap >= index)
                    assert (!ended_short[index]);
                if (full_end_gap == index)
                    assert (ended_full[index]);
                if (ended_full[index])
                    assert (full_end_gap <= index);
            end
        end

        // a crossing reaches the interpolator no sooner than six cycles after a restart
        for (index = 0; index < 15; index = index + 1) begin : g_cordic_first
            always @* if (rst_n_core && front.u_cordic.stage_valid[index]) begin
                assert (east_slot == !index[0]);
                assert (!begun[index+1]);
                assert (front.u_cordic.stage_first[index] || !begun[index+3]);
            end
        end
    endgenerate

    wire [1:0] divider_step = front.u_grid.step_count;

    always @* if (rst_n_core) begin
        if (front.u_reader.word_frame)
            assert (front.u_reader.word_slot == 3'd0);
        if (begun[1] || begun[2])
            assert (front.u_cordic.in_first);
        assert (ended_short[1] == front.u_control.sweep_abort);
        assert (ended_short[2:1] == front.u_control.short_recent);
        if (was_running[1] && !running)
            assert (ended_short[1] || ended_full[1]);
        if (running && !was_running[1])
            assert (begun[1]);
        if (front.u_sample_delay.out_valid) begin
            assert (front.u_sample_delay.stage_valid[8]
                    && front.u_sample_delay.out_data == front.u_sample_delay.g_stage[8].data);
        end
        assert ((front.u_sample_delay.out_valid && front.u_sample_delay.out_data[15]) == begun[18]);
        assert (front.u_sample_delay.out_valid == was_live[18]);
        if (front.u_sample_delay.out_valid && front.u_sample_delay.out_data[15])
            assert (front.u_sample_delay.out_data[14:12] == 3'd0);
        assert ((front.u_interpolator.word_restart && front.u_interpolator.pass_first) == begun[19]);
        assert ((front.u_interpolator.word_restart && front.u_interpolator.pass_second) == begun[20]);
        assert ((front.u_interpolator.sum_restart && front.u_interpolator.summed) == begun[21]);
        assert ((front.u_interpolator.sum_restart && front.u_interpolator.summed_late) == begun[22]);
        assert (front.u_interpolator.word_begin == begun[23]);
        assert (front.u_writer.sweep_begin == begun[24]);
        assert (front.u_interpolator.pass_first == was_live[19]);
        assert (front.u_interpolator.pass_second == was_live[20]);
        assert (front.u_interpolator.summed == was_live[21]);
        assert (front.u_interpolator.summed_late == was_live[22]);
        if (front.u_interpolator.word_valid)
            assert (was_live[23]);

        // the slot reader's count continues the last word of a running sweep
        if (running && !front.u_reader.word_valid)
            assert (front.u_reader.word_slot == chain[0]);
        if (running && front.u_reader.word_valid && front.u_reader.word_slot != 3'd0)
            assert (front.u_reader.word_slot == chain[0] + 3'd1);
        if (word_in && word_in_slot != 3'd0)
            assert (word_in_slot == last_slot + 3'd1);

        // gaps
        assert (restart_gap != 6'd0 && frame_gap != 6'd0 && word_gap != 6'd0
                && word_begin_gap != 6'd0 && full_end_gap != 6'd0 && done_age != 6'd0);
        if (restart_gap != 6'd63)
            assert (restart_gap[0] == east_slot);
        if (frame_gap != 6'd63)
            assert (frame_gap[0] == east_slot);
        if (word_gap != 6'd63)
            assert (word_gap[0] == east_slot);
        assert (frame_gap == 6'd63 || {1'b0, frame_gap} >= {3'd0, last_slot, 1'b0} + {1'b0, word_gap});

        // phase of the CORDIC and of the crossing divider
        if (front.u_cordic.phase_valid) begin
            assert (!east_slot);
            if (!front.u_cordic.phase_first)
                assert (!begun[16] && !begun[18]);
        end
        if (front.u_grid.dividing) begin
            assert (divider_step <= 2'd2 && east_slot == !divider_step[0]);
            case (divider_step)
            2'd0: assert (!begun[17] && !begun[19]);
            2'd1: assert (!begun[18] && !begun[20]);
            default: assert (!begun[19] && !begun[21]);
            endcase
        end
        if (front.u_grid.cross_valid)
            assert (!east_slot && !begun[20] && !begun[22]);

        // the point entries of the interpolator
        if (front.u_grid.cross_valid && !restart)
            assert (restart_gap >= 6'd6);
        if (front.u_interpolator.pending_valid[1])
            assert (restart_gap >= 6'd7);
        if (front.u_interpolator.pending_valid[0])
            assert (restart_gap == 6'd63 || {1'b0, restart_gap} >= {1'b0, frame_gap} + 7'd8);
        if (word_in && front.u_interpolator.due && word_in_slot == 3'd7)
            assert (restart_gap >= 6'd22);

        // a channel 3 point word leaves the interpolator 22 cycles or more after its restart
        if (front.u_interpolator.pass_first && front.u_interpolator.word_due && front.u_interpolator.word_kind == 3'd7)
            assert (begun[40:19] == 22'd0);
        if (front.u_interpolator.pass_second && front.u_interpolator.word_due && front.u_interpolator.word_kind == 3'd7)
            assert (begun[41:20] == 22'd0);
        if (front.u_interpolator.summed && front.u_interpolator.sum_due && front.u_interpolator.sum_kind == 3'd7)
            assert (begun[42:21] == 22'd0);
        if (front.u_interpolator.summed_late && front.u_interpolator.sum_due && front.u_interpolator.sum_kind == 3'd7)
            assert (begun[43:22] == 22'd0);
        if (front.u_interpolator.word_valid && front.u_interpolator.word_slot == 3'd7)
            assert (begun[44:23] == 22'd0);

        // the sweep control processes for 28 cycles or more after a full end
        if (full_end_gap <= 6'd27)
            assert (front.u_control.processing);
        if (running)
            assert (full_end_gap >= 6'd29);
        if (gold.u_spectrum_peak.span_pending)
            assert (full_end_gap >= 6'd2);
        if (peak_state != 3'd0)
            assert (full_end_gap >= 6'd3);
        if (gold.u_spectrum_peak.process_done)
            assert (full_end_gap >= 6'd4);
        if (front.u_control.result_owed)
            assert (full_end_gap >= 6'd5);
        if (front.u_control.trailer_req && !front.u_control.trailer_short)
            assert (full_end_gap >= 6'd6);
        if (gold.u_east.trailer_active && !gold.u_east.trailer_short_reg)
            assert ({1'b0, full_end_gap} >= {2'd0, gold.u_east.trailer_index, 1'b0} + 7'd6 + {6'd0, east_slot});
        if (gold.u_east.trailer_sent && !gold.u_east.trailer_short_reg)
            assert (full_end_gap >= 6'd28);

        // no sweep is begun in the 24 cycles before a full end
        if (full_end)
            assert (begun[24:1] == 24'd0);
    end

endmodule
