`ifdef OUTPUTS_ONLY
`define SHARED(path) always @* if (first_step) assume (gold.path == mutant.path);
`else
`define SHARED(path) always @* begin if (first_step) assume (gold.path == mutant.path); assert (gold.path == mutant.path); end
`endif

module gas_lines_140_miter (
    (* gclk *) input wire step,
    input wire clk,
    input wire rst_n,
    input wire sweep_start_sync,
    input wire acq_en,
    input wire adc_reset,
    input wire slot_word_valid,
    input wire slot_word_frame,
    input wire bist_start_req,
    input wire bist_busy,
    input wire trailer_sent,
    input wire word_valid,
    input wire [13:0] word_value,
    input wire [2:0] word_slot,
    input wire [9:0] word_index,
    input wire word_begin,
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

    wire slot_mode_gold, slot_mode_mutant;
    wire sample_live_gold, sample_live_mutant;
    wire sample_first_gold, sample_first_mutant;
    wire bist_go_gold, bist_go_mutant;
    wire process_start_gold, process_start_mutant;
    wire sweep_full_end_gold, sweep_full_end_mutant;
    wire sweep_abort_gold, sweep_abort_mutant;
    wire trailer_req_gold, trailer_req_mutant;
    wire trailer_short_gold, trailer_short_mutant;
    wire [15:0] trailer_number_gold, trailer_number_mutant;
    wire [15:0] sweep_number_gold, sweep_number_mutant;
    wire [1:0] state_gold, state_mutant;
    wire stream_idle_gold, stream_idle_mutant;
    wire evt_short_sweep_gold, evt_short_sweep_mutant;
    wire evt_sweep_refused_gold, evt_sweep_refused_mutant;
    wire evt_sweep_done_gold, evt_sweep_done_mutant;
    wire evt_bist_refused_gold, evt_bist_refused_mutant;
    wire [3:0] write_req_gold, write_req_mutant;
    wire [8:0] write_addr_gold, write_addr_mutant;
    wire [31:0] write_data_gold, write_data_mutant;
    wire record_done_gold, record_done_mutant;
    wire gas_point_valid_gold, gas_point_valid_mutant;
    wire [9:0] gas_point_index_gold, gas_point_index_mutant;
    wire [13:0] gas_point_value_gold, gas_point_value_mutant;
    wire sweep_begin_gold, sweep_begin_mutant;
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

    gas_lines_unit gold (
        .clk               (clk),
        .rst_n             (rst_n),
        .sweep_start_sync  (sweep_start_sync),
        .acq_en            (acq_en),
        .adc_reset         (adc_reset),
        .slot_word_valid   (slot_word_valid),
        .slot_word_frame   (slot_word_frame),
        .bist_start_req    (bist_start_req),
        .bist_busy         (bist_busy),
        .trailer_sent      (trailer_sent),
        .slot_mode         (slot_mode_gold),
        .sample_live       (sample_live_gold),
        .sample_first      (sample_first_gold),
        .bist_go           (bist_go_gold),
        .process_start     (process_start_gold),
        .sweep_full_end    (sweep_full_end_gold),
        .sweep_abort       (sweep_abort_gold),
        .trailer_req       (trailer_req_gold),
        .trailer_short     (trailer_short_gold),
        .trailer_number    (trailer_number_gold),
        .sweep_number      (sweep_number_gold),
        .state             (state_gold),
        .stream_idle       (stream_idle_gold),
        .evt_short_sweep   (evt_short_sweep_gold),
        .evt_sweep_refused (evt_sweep_refused_gold),
        .evt_sweep_done    (evt_sweep_done_gold),
        .evt_bist_refused  (evt_bist_refused_gold),
        .word_valid        (word_valid),
        .word_value        (word_value),
        .word_slot         (word_slot),
        .word_index        (word_index),
        .word_begin        (word_begin),
        .write_req         (write_req_gold),
        .write_addr        (write_addr_gold),
        .write_data        (write_data_gold),
        .record_done       (record_done_gold),
        .gas_point_valid   (gas_point_valid_gold),
        .gas_point_index   (gas_point_index_gold),
        .gas_point_value   (gas_point_value_gold),
        .sweep_begin       (sweep_begin_gold),
        .gas_win0_first    (gas_win0_first),
        .gas_win0_len      (gas_win0_len),
        .gas_win1_first    (gas_win1_first),
        .gas_win1_len      (gas_win1_len),
        .mag_valid         (mag_valid),
        .mag_channel       (mag_channel),
        .mag_bin           (mag_bin),
        .mag_value         (mag_value),
        .mag_ready         (mag_ready_gold),
        .spec0_req         (spec0_req_gold),
        .spec0_we          (spec0_we_gold),
        .spec0_addr        (spec0_addr_gold),
        .spec0_wdata       (spec0_wdata_gold),
        .spec0_wmask       (spec0_wmask_gold),
        .spec0_rdata       (spec0_rdata),
        .spec1_req         (spec1_req_gold),
        .spec1_we          (spec1_we_gold),
        .spec1_addr        (spec1_addr_gold),
        .spec1_wdata       (spec1_wdata_gold),
        .spec1_wmask       (spec1_wmask_gold),
        .spec1_rdata       (spec1_rdata),
        .host_spec_req     (host_spec_req),
        .host_spec_addr    (host_spec_addr),
        .host_spec_ack     (host_spec_ack_gold),
        .host_spec_data    (host_spec_data_gold),
        .peak_first        (peak_first),
        .peak_last         (peak_last),
        .scale             (scale),
        .freeze_req        (freeze_req),
        .frozen            (frozen_gold),
        .spec_sweep        (spec_sweep_gold),
        .span              (span_gold),
        .span_bad          (span_bad_gold),
        .dist0             (dist0_gold),
        .dist1             (dist1_gold),
        .dist2             (dist2_gold),
        .dist3             (dist3_gold),
        .dist_valid        (dist_valid_gold),
        .process_done      (process_done_gold)
    );

    gas_lines_unit_mutant mutant (
        .clk               (clk),
        .rst_n             (rst_n),
        .sweep_start_sync  (sweep_start_sync),
        .acq_en            (acq_en),
        .adc_reset         (adc_reset),
        .slot_word_valid   (slot_word_valid),
        .slot_word_frame   (slot_word_frame),
        .bist_start_req    (bist_start_req),
        .bist_busy         (bist_busy),
        .trailer_sent      (trailer_sent),
        .slot_mode         (slot_mode_mutant),
        .sample_live       (sample_live_mutant),
        .sample_first      (sample_first_mutant),
        .bist_go           (bist_go_mutant),
        .process_start     (process_start_mutant),
        .sweep_full_end    (sweep_full_end_mutant),
        .sweep_abort       (sweep_abort_mutant),
        .trailer_req       (trailer_req_mutant),
        .trailer_short     (trailer_short_mutant),
        .trailer_number    (trailer_number_mutant),
        .sweep_number      (sweep_number_mutant),
        .state             (state_mutant),
        .stream_idle       (stream_idle_mutant),
        .evt_short_sweep   (evt_short_sweep_mutant),
        .evt_sweep_refused (evt_sweep_refused_mutant),
        .evt_sweep_done    (evt_sweep_done_mutant),
        .evt_bist_refused  (evt_bist_refused_mutant),
        .word_valid        (word_valid),
        .word_value        (word_value),
        .word_slot         (word_slot),
        .word_index        (word_index),
        .word_begin        (word_begin),
        .write_req         (write_req_mutant),
        .write_addr        (write_addr_mutant),
        .write_data        (write_data_mutant),
        .record_done       (record_done_mutant),
        .gas_point_valid   (gas_point_valid_mutant),
        .gas_point_index   (gas_point_index_mutant),
        .gas_point_value   (gas_point_value_mutant),
        .sweep_begin       (sweep_begin_mutant),
        .gas_win0_first    (gas_win0_first),
        .gas_win0_len      (gas_win0_len),
        .gas_win1_first    (gas_win1_first),
        .gas_win1_len      (gas_win1_len),
        .mag_valid         (mag_valid),
        .mag_channel       (mag_channel),
        .mag_bin           (mag_bin),
        .mag_value         (mag_value),
        .mag_ready         (mag_ready_mutant),
        .spec0_req         (spec0_req_mutant),
        .spec0_we          (spec0_we_mutant),
        .spec0_addr        (spec0_addr_mutant),
        .spec0_wdata       (spec0_wdata_mutant),
        .spec0_wmask       (spec0_wmask_mutant),
        .spec0_rdata       (spec0_rdata),
        .spec1_req         (spec1_req_mutant),
        .spec1_we          (spec1_we_mutant),
        .spec1_addr        (spec1_addr_mutant),
        .spec1_wdata       (spec1_wdata_mutant),
        .spec1_wmask       (spec1_wmask_mutant),
        .spec1_rdata       (spec1_rdata),
        .host_spec_req     (host_spec_req),
        .host_spec_addr    (host_spec_addr),
        .host_spec_ack     (host_spec_ack_mutant),
        .host_spec_data    (host_spec_data_mutant),
        .peak_first        (peak_first),
        .peak_last         (peak_last),
        .scale             (scale),
        .freeze_req        (freeze_req),
        .frozen            (frozen_mutant),
        .spec_sweep        (spec_sweep_mutant),
        .span              (span_mutant),
        .span_bad          (span_bad_mutant),
        .dist0             (dist0_mutant),
        .dist1             (dist1_mutant),
        .dist2             (dist2_mutant),
        .dist3             (dist3_mutant),
        .dist_valid        (dist_valid_mutant),
        .process_done      (process_done_mutant)
    );

    // pins: reset for the first two core cycles
    reg [1:0] cycle = 2'd0;

    always @(posedge clk)
        if (cycle != 2'd3)
            cycle <= cycle + 2'd1;

    always @*
        if (cycle < 2'd2)
            assume (!rst_n);

    reg first_step = 1'b1;

    always @(posedge step)
        first_step <= 1'b0;

    // outputs
    always @* begin
        assert (slot_mode_gold == slot_mode_mutant);
        assert (sample_live_gold == sample_live_mutant);
        assert (sample_first_gold == sample_first_mutant);
        assert (bist_go_gold == bist_go_mutant);
        assert (process_start_gold == process_start_mutant);
        assert (sweep_full_end_gold == sweep_full_end_mutant);
        assert (sweep_abort_gold == sweep_abort_mutant);
        assert (trailer_req_gold == trailer_req_mutant);
        assert (trailer_short_gold == trailer_short_mutant);
        assert (trailer_number_gold == trailer_number_mutant);
        assert (sweep_number_gold == sweep_number_mutant);
        assert (state_gold == state_mutant);
        assert (stream_idle_gold == stream_idle_mutant);
        assert (evt_short_sweep_gold == evt_short_sweep_mutant);
        assert (evt_sweep_refused_gold == evt_sweep_refused_mutant);
        assert (evt_sweep_done_gold == evt_sweep_done_mutant);
        assert (evt_bist_refused_gold == evt_bist_refused_mutant);
        assert (write_req_gold == write_req_mutant);
        assert (write_addr_gold == write_addr_mutant);
        assert (write_data_gold == write_data_mutant);
        assert (record_done_gold == record_done_mutant);
        assert (gas_point_valid_gold == gas_point_valid_mutant);
        assert (gas_point_index_gold == gas_point_index_mutant);
        assert (gas_point_value_gold == gas_point_value_mutant);
        assert (sweep_begin_gold == sweep_begin_mutant);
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

    // every register but lines_ready is shared; the spectrum buffer has no reset and powers
    // up alike
    `SHARED(u_core_reset_sync.u_stage1)
    `SHARED(u_core_reset_sync.u_stage2)
    `SHARED(u_control.start_level)
    `SHARED(u_control.armed)
    `SHARED(u_control.running)
    `SHARED(u_control.processing)
    `SHARED(u_control.result_owed)
    `SHARED(u_control.short_owed)
    `SHARED(u_control.drain_count)
    `SHARED(u_control.short_number)
    `SHARED(u_control.second_owed)
    `SHARED(u_control.second_drain)
    `SHARED(u_control.second_number)
    `SHARED(u_control.live_count)
    `SHARED(u_control.trailer_busy)
    `SHARED(u_control.bist_active)
    `SHARED(u_control.bist_seen)
    `SHARED(u_control.short_recent)
    `SHARED(u_control.bist_go)
    `SHARED(u_control.process_start)
    `SHARED(u_control.sweep_full_end)
    `SHARED(u_control.sweep_abort)
    `SHARED(u_control.trailer_req)
    `SHARED(u_control.trailer_short)
    `SHARED(u_control.trailer_number)
    `SHARED(u_control.sweep_number)
    `SHARED(u_control.state)
    `SHARED(u_control.evt_short_sweep)
    `SHARED(u_control.evt_sweep_refused)
    `SHARED(u_control.evt_sweep_done)
    `SHARED(u_control.evt_bist_refused)
    `SHARED(u_writer.accept)
    `SHARED(u_writer.held[0])
    `SHARED(u_writer.held[1])
    `SHARED(u_writer.held[2])
    `SHARED(u_writer.held[3])
    `SHARED(u_writer.write_req)
    `SHARED(u_writer.write_addr)
    `SHARED(u_writer.write_data)
    `SHARED(u_writer.record_done)
    `SHARED(u_writer.gas_point_valid)
    `SHARED(u_writer.gas_point_index)
    `SHARED(u_writer.gas_point_value)
    `SHARED(u_writer.sweep_begin)
    `SHARED(u_gas_lines.searching_sweep)
    `SHARED(u_gas_lines.first0)
    `SHARED(u_gas_lines.length0)
    `SHARED(u_gas_lines.first1)
    `SHARED(u_gas_lines.length1)
    `SHARED(u_gas_lines.previous)
    `SHARED(u_gas_lines.found0)
    `SHARED(u_gas_lines.index0)
    `SHARED(u_gas_lines.left0)
    `SHARED(u_gas_lines.center0)
    `SHARED(u_gas_lines.right0)
    `SHARED(u_gas_lines.right_pending0)
    `SHARED(u_gas_lines.found1)
    `SHARED(u_gas_lines.index1)
    `SHARED(u_gas_lines.left1)
    `SHARED(u_gas_lines.center1)
    `SHARED(u_gas_lines.right1)
    `SHARED(u_gas_lines.right_pending1)
    `SHARED(u_spectrum_peak.processing)
    `SHARED(u_spectrum_peak.span_pending)
    `SHARED(u_spectrum_peak.sweep_hold)
    `SHARED(u_spectrum_peak.first_bin)
    `SHARED(u_spectrum_peak.last_bin)
    `SHARED(u_spectrum_peak.scale_hold)
    `SHARED(u_spectrum_peak.buffer[0])
    `SHARED(u_spectrum_peak.buffer[1])
    `SHARED(u_spectrum_peak.buffer[2])
    `SHARED(u_spectrum_peak.buffer[3])
    `SHARED(u_spectrum_peak.buffer_write)
    `SHARED(u_spectrum_peak.buffer_read)
    `SHARED(u_spectrum_peak.buffer_count)
    `SHARED(u_spectrum_peak.host_pending)
    `SHARED(u_spectrum_peak.host_addr)
    `SHARED(u_spectrum_peak.host_wait)
    `SHARED(u_spectrum_peak.host_wait_bank)
    `SHARED(u_spectrum_peak.host_spec_ack)
    `SHARED(u_spectrum_peak.host_spec_data)
    `SHARED(u_spectrum_peak.found)
    `SHARED(u_spectrum_peak.peak_bin)
    `SHARED(u_spectrum_peak.peak_left)
    `SHARED(u_spectrum_peak.peak_center)
    `SHARED(u_spectrum_peak.peak_right)
    `SHARED(u_spectrum_peak.right_pending)
    `SHARED(u_spectrum_peak.previous)
    `SHARED(u_spectrum_peak.peak_pending)
    `SHARED(u_spectrum_peak.peak_channel)
    `SHARED(u_spectrum_peak.state)
    `SHARED(u_spectrum_peak.source)
    `SHARED(u_spectrum_peak.channel)
    `SHARED(u_spectrum_peak.interpolate_start)
    `SHARED(u_spectrum_peak.multiply_start)
    `SHARED(u_spectrum_peak.position0)
    `SHARED(u_spectrum_peak.span_work)
    `SHARED(u_spectrum_peak.span_bad_work)
    `SHARED(u_spectrum_peak.peak)
    `SHARED(u_spectrum_peak.result0)
    `SHARED(u_spectrum_peak.result1)
    `SHARED(u_spectrum_peak.result2)
    `SHARED(u_spectrum_peak.process_done)
    `SHARED(u_spectrum_peak.spec_sweep)
    `SHARED(u_spectrum_peak.span)
    `SHARED(u_spectrum_peak.span_bad)
    `SHARED(u_spectrum_peak.dist0)
    `SHARED(u_spectrum_peak.dist1)
    `SHARED(u_spectrum_peak.dist2)
    `SHARED(u_spectrum_peak.dist3)
    `SHARED(u_spectrum_peak.dist_valid)
    `SHARED(u_spectrum_peak.frozen)
    `SHARED(u_spectrum_peak.u_three_point.state)
    `SHARED(u_spectrum_peak.u_three_point.step)
    `SHARED(u_spectrum_peak.u_three_point.numerator)
    `SHARED(u_spectrum_peak.u_three_point.denominator)
    `SHARED(u_spectrum_peak.u_three_point.remainder)
    `SHARED(u_spectrum_peak.u_three_point.divisor)
    `SHARED(u_spectrum_peak.u_three_point.quotient)
    `SHARED(u_spectrum_peak.u_three_point.saturated)
    `SHARED(u_spectrum_peak.u_three_point.done)
    `SHARED(u_spectrum_peak.u_three_point.delta)
    `SHARED(u_spectrum_peak.u_distance_calc.state)
    `SHARED(u_spectrum_peak.u_distance_calc.step)
    `SHARED(u_spectrum_peak.u_distance_calc.multiplicand)
    `SHARED(u_spectrum_peak.u_distance_calc.high)
    `SHARED(u_spectrum_peak.u_distance_calc.low)
    `SHARED(u_spectrum_peak.u_distance_calc.span_hold)
    `SHARED(u_spectrum_peak.u_distance_calc.done)
    `SHARED(u_spectrum_peak.u_distance_calc.distance)

`ifndef OUTPUTS_ONLY
    // The mutant's lines_ready differs only after an odd number of aborts since the last
    // sweep_begin. The record writer then takes no word, so no full end can come, and the
    // spectrum peak is not waiting for the lines.
    wire lines_differ = gold.u_gas_lines.lines_ready != mutant.u_gas_lines.lines_ready;

    always @* begin
        assert (gold.u_control.sweep_abort == gold.u_control.short_recent[0]);
        if (lines_differ) begin
            assert (!gold.u_writer.accept || gold.u_writer.sweep_begin);
            assert (!gold.u_writer.record_done || gold.u_control.short_recent[1]);
            assert (!gold.u_control.sweep_full_end);
            assert (!gold.u_control.process_start);
            assert (!gold.u_spectrum_peak.span_pending);
        end
        assert (gold.u_control.sweep_full_end == gold.u_control.process_start);
        // a full end needs two cycles without a short end before it
        if (gold.u_control.process_start)
            assert (gold.u_control.short_recent == 2'b00);
        if (gold.u_control.processing)
            assert (gold.u_control.state == 2'd2 && !gold.u_control.bist_active
                    && !gold.u_control.running && !gold.u_control.armed
                    && gold.u_control.short_recent == 2'b00);
        if (gold.u_control.running)
            assert (gold.u_control.state == 2'd1 && !gold.u_control.bist_active);
        if (gold.u_control.bist_active)
            assert (gold.u_control.state == 2'd3 && !gold.u_control.armed);
        // one result and one full trailer for each processing
        if (!gold.u_control.processing)
            assert (!gold.u_control.result_owed);
        if (gold.u_control.trailer_req)
            assert (gold.u_control.trailer_busy);
        if (gold.u_control.trailer_busy && !gold.u_control.trailer_short)
            assert (gold.u_control.processing
                    && gold.u_control.result_owed == gold.u_control.trailer_req);
        if (gold.u_spectrum_peak.process_done) begin
            assert (gold.u_control.processing && !gold.u_control.result_owed);
            assert (!gold.u_control.trailer_busy || gold.u_control.trailer_short);
            assert (!gold.u_control.trailer_req || gold.u_control.trailer_short);
        end
        // the spectrum peak is busy only while the sweep controller processes
        if (gold.u_spectrum_peak.span_pending || gold.u_spectrum_peak.state != 3'd0
                || gold.u_control.process_start) begin
            assert (gold.u_control.processing);
            assert (!gold.u_control.running && !gold.u_control.armed);
            assert (!gold.u_control.result_owed);
            assert (!gold.u_control.trailer_busy || gold.u_control.trailer_short);
            assert (!gold.u_control.trailer_req || gold.u_control.trailer_short);
            assert (!gold.u_spectrum_peak.process_done);
        end
        if (gold.u_spectrum_peak.span_pending)
            assert (gold.u_spectrum_peak.state == 3'd0 && !gold.u_control.process_start);
        if (gold.u_control.process_start)
            assert (gold.u_spectrum_peak.state == 3'd0);
    end
`else
    always @*
        if (first_step)
            assume (gold.u_gas_lines.lines_ready == mutant.u_gas_lines.lines_ready);

    // The bounded run has only to find a difference, so the inputs that take no part in
    // a sweep's end and its processing are held. A channel's last magnitude comes on
    // every cycle.
    always @* begin
        assume (acq_en && !adc_reset && !bist_start_req && !trailer_sent);
        assume (!host_spec_req && !freeze_req);
        assume (mag_valid && mag_bin == 9'd511 && mag_channel == 2'd3);
    end
`endif

endmodule
