`ifdef OUTPUTS_ONLY
`define SHARED(path) always @* if (first_step) assume (gold.path == mutant.path);
`else
`define SHARED(path) always @* begin if (first_step) assume (gold.path == mutant.path); assert (gold.path == mutant.path); end
`endif

module slot_reader_24_miter (
    (* gclk *) input wire step,
    input wire        clk,
    input wire        rst_n,
    input wire        scan_en,
    input wire        adc_clk,
    input wire [11:0] adc_data,
    input wire        adc_frame,
    input wire        east_slot,
    input wire        sweep_start_sync,
    input wire        acq_en,
    input wire        adc_reset,
    input wire        record_done,
    input wire        bist_start_req,
    input wire        bist_busy,
    input wire        process_done,
    input wire        trailer_sent
);

    wire        evt_fifo_overflow_gold, evt_fifo_overflow_mutant;
    wire        bist_go_gold, bist_go_mutant;
    wire        process_start_gold, process_start_mutant;
    wire        sweep_full_end_gold, sweep_full_end_mutant;
    wire        sweep_abort_gold, sweep_abort_mutant;
    wire        trailer_req_gold, trailer_req_mutant;
    wire        trailer_short_gold, trailer_short_mutant;
    wire [15:0] trailer_number_gold, trailer_number_mutant;
    wire [15:0] sweep_number_gold, sweep_number_mutant;
    wire [1:0]  state_gold, state_mutant;
    wire        stream_idle_gold, stream_idle_mutant;
    wire        evt_short_sweep_gold, evt_short_sweep_mutant;
    wire        evt_sweep_refused_gold, evt_sweep_refused_mutant;
    wire        evt_sweep_done_gold, evt_sweep_done_mutant;
    wire        evt_bist_refused_gold, evt_bist_refused_mutant;
    wire        phase_valid_gold, phase_valid_mutant;
    wire        phase_first_gold, phase_first_mutant;
    wire [15:0] phase_step_gold, phase_step_mutant;
    wire [13:0] gas_quotient_gold, gas_quotient_mutant;
    wire        delayed_valid_gold, delayed_valid_mutant;
    wire        delayed_first_gold, delayed_first_mutant;
    wire [2:0]  delayed_slot_gold, delayed_slot_mutant;
    wire [11:0] delayed_data_gold, delayed_data_mutant;

    slot_reader_unit gold (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .adc_clk           (adc_clk),
        .adc_data          (adc_data),
        .adc_frame         (adc_frame),
        .east_slot         (east_slot),
        .sweep_start_sync  (sweep_start_sync),
        .acq_en            (acq_en),
        .adc_reset         (adc_reset),
        .record_done       (record_done),
        .bist_start_req    (bist_start_req),
        .bist_busy         (bist_busy),
        .process_done      (process_done),
        .trailer_sent      (trailer_sent),
        .evt_fifo_overflow (evt_fifo_overflow_gold),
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
        .phase_valid       (phase_valid_gold),
        .phase_first       (phase_first_gold),
        .phase_step        (phase_step_gold),
        .gas_quotient      (gas_quotient_gold),
        .delayed_valid     (delayed_valid_gold),
        .delayed_first     (delayed_first_gold),
        .delayed_slot      (delayed_slot_gold),
        .delayed_data      (delayed_data_gold)
    );

    slot_reader_unit_mutant mutant (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .adc_clk           (adc_clk),
        .adc_data          (adc_data),
        .adc_frame         (adc_frame),
        .east_slot         (east_slot),
        .sweep_start_sync  (sweep_start_sync),
        .acq_en            (acq_en),
        .adc_reset         (adc_reset),
        .record_done       (record_done),
        .bist_start_req    (bist_start_req),
        .bist_busy         (bist_busy),
        .process_done      (process_done),
        .trailer_sent      (trailer_sent),
        .evt_fifo_overflow (evt_fifo_overflow_mutant),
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
        .phase_valid       (phase_valid_mutant),
        .phase_first       (phase_first_mutant),
        .phase_step        (phase_step_mutant),
        .gas_quotient      (gas_quotient_mutant),
        .delayed_valid     (delayed_valid_mutant),
        .delayed_first     (delayed_first_mutant),
        .delayed_slot      (delayed_slot_mutant),
        .delayed_data      (delayed_data_mutant)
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

    // both copies power up alike, but for the slot reader's own registers, which the reset sets
    reg first_step = 1'b1;

    always @(posedge step)
        first_step <= 1'b0;

    // outputs
    always @* begin
        assert (evt_fifo_overflow_gold == evt_fifo_overflow_mutant);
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
        assert (phase_valid_gold == phase_valid_mutant);
        assert (phase_first_gold == phase_first_mutant);
        assert (phase_step_gold == phase_step_mutant);
        assert (gas_quotient_gold == gas_quotient_mutant);
        assert (delayed_valid_gold == delayed_valid_mutant);
        assert (delayed_first_gold == delayed_first_mutant);
        assert (delayed_slot_gold == delayed_slot_mutant);
        assert (delayed_data_gold == delayed_data_mutant);
    end

    // registers outside the slot reader are shared
    `SHARED(u_core_reset_sync.u_stage1)
    `SHARED(u_core_reset_sync.u_stage2)
    `SHARED(u_adc_reset_sync.u_stage1)
    `SHARED(u_adc_reset_sync.u_stage2)
    `SHARED(u_capture.capture_data)
    `SHARED(u_capture.capture_frame)
    `SHARED(u_capture.capture_valid)
    `SHARED(u_capture.overflow_toggle)
    `SHARED(u_capture.overflow_toggle_seen)
    `SHARED(u_capture.overflow)
    `SHARED(u_capture.u_overflow_sync.u_stage1)
    `SHARED(u_capture.u_overflow_sync.u_stage2)
    `SHARED(u_capture.u_fifo.wr_ptr)
    `SHARED(u_capture.u_fifo.wr_gray)
    `SHARED(u_capture.u_fifo.rd_ptr)
    `SHARED(u_capture.u_fifo.rd_gray)
    `SHARED(u_capture.u_fifo.u_rd_gray_sync.u_stage1)
    `SHARED(u_capture.u_fifo.u_rd_gray_sync.u_stage2)
    `SHARED(u_capture.u_fifo.u_wr_gray_sync.u_stage1)
    `SHARED(u_capture.u_fifo.u_wr_gray_sync.u_stage2)
    `SHARED(u_control.start_level)
    `SHARED(u_control.armed)
    `SHARED(u_control.running)
    `SHARED(u_control.short_recent)
    `SHARED(u_control.sweep_number)
    `SHARED(u_control.processing)
    `SHARED(u_control.result_owed)
    `SHARED(u_control.process_start)
    `SHARED(u_control.sweep_full_end)
    `SHARED(u_control.short_owed)
    `SHARED(u_control.drain_count)
    `SHARED(u_control.short_number)
    `SHARED(u_control.second_owed)
    `SHARED(u_control.second_drain)
    `SHARED(u_control.second_number)
    `SHARED(u_control.trailer_busy)
    `SHARED(u_control.trailer_req)
    `SHARED(u_control.trailer_short)
    `SHARED(u_control.trailer_number)
    `SHARED(u_control.bist_active)
    `SHARED(u_control.bist_seen)
    `SHARED(u_control.bist_go)
    `SHARED(u_control.state)
    `SHARED(u_control.live_count)
    `SHARED(u_control.sweep_abort)
    `SHARED(u_control.evt_short_sweep)
    `SHARED(u_control.evt_sweep_refused)
    `SHARED(u_control.evt_sweep_done)
    `SHARED(u_control.evt_bist_refused)
    `SHARED(u_cordic.in_phase)
    `SHARED(u_cordic.in_first)
    `SHARED(u_cordic.stage_valid)
    `SHARED(u_cordic.stage_first)
    `SHARED(u_cordic.x_start_reg)
    `SHARED(u_cordic.y_start_reg)
    `SHARED(u_cordic.z_start_reg)
    `SHARED(u_cordic.u_gate_start.u_cell.enable_latch)
    `SHARED(u_cordic.phase_valid)
    `SHARED(u_cordic.phase_first)
    `SHARED(u_cordic.phase)
    `SHARED(u_cordic.phase_step)
    `SHARED(u_normalizer.gas)
    `SHARED(u_normalizer.remainder)
    `SHARED(u_normalizer.divisor)
    `SHARED(u_normalizer.quotient)
    `SHARED(u_normalizer.step_count)
    `SHARED(u_normalizer.next_bit)
    `SHARED(u_normalizer.dividing)
    `SHARED(u_normalizer.negative)
    `SHARED(u_normalizer.saturate)
    `SHARED(u_normalizer.gas_quotient)
    `SHARED(u_sample_delay.stage_valid)
    `SHARED(u_sample_delay.u_gate.u_cell.enable_latch)
    `SHARED(u_sample_delay.out_valid)
    `SHARED(u_sample_delay.out_data)

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : g_fifo
            `SHARED(u_capture.u_fifo.g_entry[index].entry_data)
            `SHARED(u_capture.u_fifo.g_entry[index].u_gate.u_cell.enable_latch)
        end
        for (index = 0; index < 14; index = index + 1) begin : g_cordic
            `SHARED(u_cordic.g_iteration[index].x_reg)
            `SHARED(u_cordic.g_iteration[index].y_reg)
            `SHARED(u_cordic.g_iteration[index].z_reg)
            `SHARED(u_cordic.g_iteration[index].u_gate.u_cell.enable_latch)
        end
        // a stage that holds no sample may hold another word
        for (index = 0; index < 9; index = index + 1) begin : g_delay
            always @* begin
                if (first_step)
                    assume (gold.u_sample_delay.g_stage[index].data == mutant.u_sample_delay.g_stage[index].data);
`ifndef OUTPUTS_ONLY
                if (gold.u_sample_delay.stage_valid[index])
                    assert (gold.u_sample_delay.g_stage[index].data == mutant.u_sample_delay.g_stage[index].data);
`endif
            end
        end
    endgenerate

`ifndef OUTPUTS_ONLY
    // the mutant also pops while adc_reset is high; the flush wins in the FIFO, and the sweep
    // control has stopped and disarmed by the time such a word is seen
    wire       running = gold.u_control.running;
    wire       armed = gold.u_control.armed;
    wire       valid_gold = gold.u_reader.word_valid;
    wire       valid_mutant = mutant.u_reader.word_valid;

    always @* begin
        if (valid_gold) begin
            assert (valid_mutant);
            assert (gold.u_reader.word_data == mutant.u_reader.word_data);
            assert (gold.u_reader.word_frame == mutant.u_reader.word_frame);
        end
        if (valid_mutant && !valid_gold)
            assert (!running && !armed);
        // the slot count may run ahead until a frame word realigns it, which every sweep starts on
        if (running)
            assert (gold.u_reader.word_slot == mutant.u_reader.word_slot);
        if (gold.u_reader.word_frame)
            assert (gold.u_reader.word_slot == 3'd0);
        if (mutant.u_reader.word_frame)
            assert (mutant.u_reader.word_slot == 3'd0);
    end
`endif

endmodule
