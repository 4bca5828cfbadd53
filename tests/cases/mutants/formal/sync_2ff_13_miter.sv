`define SHARED(path) always @* assert (gold.path == mutant.path);

module sync_2ff_13_miter (
    (* gclk *) input wire step,
    input wire        clk_core,
    input wire        rst_n,
    input wire        test_mode,
    input wire        spi_sclk,
    input wire        spi_cs_n,
    input wire        spi_mosi,
    input wire        host_spec_ack,
    input wire [31:0] host_spec_data,
    input wire [1:0]  state,
    input wire [15:0] sweep_count,
    input wire        frozen,
    input wire [15:0] spec_sweep,
    input wire [17:0] span,
    input wire        span_bad,
    input wire [27:0] dist0,
    input wire [27:0] dist1,
    input wire [27:0] dist2,
    input wire [27:0] dist3,
    input wire        dist_valid,
    input wire        bist_done,
    input wire        bist_fail,
    input wire [7:0]  bist_fail_mask,
    input wire [9:0]  bist_fail_addr0,
    input wire [9:0]  bist_fail_addr1,
    input wire [9:0]  bist_fail_addr2,
    input wire [9:0]  bist_fail_addr3,
    input wire [9:0]  bist_fail_addr4,
    input wire [9:0]  bist_fail_addr5,
    input wire [9:0]  bist_fail_addr6,
    input wire [9:0]  bist_fail_addr7,
    input wire        evt_sweep_done,
    input wire        evt_bist_end,
    input wire        evt_fifo_overflow,
    input wire        evt_short_sweep,
    input wire        evt_sweep_refused,
    input wire        evt_bist_refused,
    input wire        evt_grid_error
);

    wire        spi_miso_gold, spi_miso_mutant;
    wire        host_spec_req_gold, host_spec_req_mutant;
    wire [9:0]  host_spec_addr_gold, host_spec_addr_mutant;
    wire        acq_en_gold, acq_en_mutant;
    wire        freeze_req_gold, freeze_req_mutant;
    wire        adc_reset_gold, adc_reset_mutant;
    wire        bist_start_req_gold, bist_start_req_mutant;
    wire [15:0] grid_step_gold, grid_step_mutant;
    wire [9:0]  gas_win0_first_gold, gas_win0_first_mutant;
    wire [9:0]  gas_win0_len_gold, gas_win0_len_mutant;
    wire [9:0]  gas_win1_first_gold, gas_win1_first_mutant;
    wire [9:0]  gas_win1_len_gold, gas_win1_len_mutant;
    wire [8:0]  peak_first_gold, peak_first_mutant;
    wire [8:0]  peak_last_gold, peak_last_mutant;
    wire [15:0] scale_gold, scale_mutant;
    wire        irq_gold, irq_mutant;

    host_interface_unit gold (
        .clk_core          (clk_core),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .spi_sclk          (spi_sclk),
        .spi_cs_n          (spi_cs_n),
        .spi_mosi          (spi_mosi),
        .spi_miso          (spi_miso_gold),
        .host_spec_req     (host_spec_req_gold),
        .host_spec_addr    (host_spec_addr_gold),
        .host_spec_ack     (host_spec_ack),
        .host_spec_data    (host_spec_data),
        .acq_en            (acq_en_gold),
        .freeze_req        (freeze_req_gold),
        .adc_reset         (adc_reset_gold),
        .bist_start_req    (bist_start_req_gold),
        .grid_step         (grid_step_gold),
        .gas_win0_first    (gas_win0_first_gold),
        .gas_win0_len      (gas_win0_len_gold),
        .gas_win1_first    (gas_win1_first_gold),
        .gas_win1_len      (gas_win1_len_gold),
        .peak_first        (peak_first_gold),
        .peak_last         (peak_last_gold),
        .scale             (scale_gold),
        .irq               (irq_gold),
        .state             (state),
        .sweep_count       (sweep_count),
        .frozen            (frozen),
        .spec_sweep        (spec_sweep),
        .span              (span),
        .span_bad          (span_bad),
        .dist0             (dist0),
        .dist1             (dist1),
        .dist2             (dist2),
        .dist3             (dist3),
        .dist_valid        (dist_valid),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .bist_fail_mask    (bist_fail_mask),
        .bist_fail_addr0   (bist_fail_addr0),
        .bist_fail_addr1   (bist_fail_addr1),
        .bist_fail_addr2   (bist_fail_addr2),
        .bist_fail_addr3   (bist_fail_addr3),
        .bist_fail_addr4   (bist_fail_addr4),
        .bist_fail_addr5   (bist_fail_addr5),
        .bist_fail_addr6   (bist_fail_addr6),
        .bist_fail_addr7   (bist_fail_addr7),
        .evt_sweep_done    (evt_sweep_done),
        .evt_bist_end      (evt_bist_end),
        .evt_fifo_overflow (evt_fifo_overflow),
        .evt_short_sweep   (evt_short_sweep),
        .evt_sweep_refused (evt_sweep_refused),
        .evt_bist_refused  (evt_bist_refused),
        .evt_grid_error    (evt_grid_error)
    );

    host_interface_unit_mutant mutant (
        .clk_core          (clk_core),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .spi_sclk          (spi_sclk),
        .spi_cs_n          (spi_cs_n),
        .spi_mosi          (spi_mosi),
        .spi_miso          (spi_miso_mutant),
        .host_spec_req     (host_spec_req_mutant),
        .host_spec_addr    (host_spec_addr_mutant),
        .host_spec_ack     (host_spec_ack),
        .host_spec_data    (host_spec_data),
        .acq_en            (acq_en_mutant),
        .freeze_req        (freeze_req_mutant),
        .adc_reset         (adc_reset_mutant),
        .bist_start_req    (bist_start_req_mutant),
        .grid_step         (grid_step_mutant),
        .gas_win0_first    (gas_win0_first_mutant),
        .gas_win0_len      (gas_win0_len_mutant),
        .gas_win1_first    (gas_win1_first_mutant),
        .gas_win1_len      (gas_win1_len_mutant),
        .peak_first        (peak_first_mutant),
        .peak_last         (peak_last_mutant),
        .scale             (scale_mutant),
        .irq               (irq_mutant),
        .state             (state),
        .sweep_count       (sweep_count),
        .frozen            (frozen),
        .spec_sweep        (spec_sweep),
        .span              (span),
        .span_bad          (span_bad),
        .dist0             (dist0),
        .dist1             (dist1),
        .dist2             (dist2),
        .dist3             (dist3),
        .dist_valid        (dist_valid),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .bist_fail_mask    (bist_fail_mask),
        .bist_fail_addr0   (bist_fail_addr0),
        .bist_fail_addr1   (bist_fail_addr1),
        .bist_fail_addr2   (bist_fail_addr2),
        .bist_fail_addr3   (bist_fail_addr3),
        .bist_fail_addr4   (bist_fail_addr4),
        .bist_fail_addr5   (bist_fail_addr5),
        .bist_fail_addr6   (bist_fail_addr6),
        .bist_fail_addr7   (bist_fail_addr7),
        .evt_sweep_done    (evt_sweep_done),
        .evt_bist_end      (evt_bist_end),
        .evt_fifo_overflow (evt_fifo_overflow),
        .evt_short_sweep   (evt_short_sweep),
        .evt_sweep_refused (evt_sweep_refused),
        .evt_bist_refused  (evt_bist_refused),
        .evt_grid_error    (evt_grid_error)
    );

    // the mutation, in u_spi.u_write_sync alone
    defparam mutant.u_spi.u_write_sync.STAGE1_RESET = 1'b0;

    // pins: rst_n low in the first step, every pin free after it
    // the reset sets every register but the mutant's first stage at once, with no clock edge,
    // so one step of it starts both copies alike and leaves that stage at any value
    reg first_step = 1'b1;

    always @(posedge step)
        first_step <= 1'b0;

    always @*
        if (first_step)
            assume (!rst_n);

    // outputs
    always @* begin
        assert (spi_miso_gold == spi_miso_mutant);
        assert (host_spec_req_gold == host_spec_req_mutant);
        assert (host_spec_addr_gold == host_spec_addr_mutant);
        assert (acq_en_gold == acq_en_mutant);
        assert (freeze_req_gold == freeze_req_mutant);
        assert (adc_reset_gold == adc_reset_mutant);
        assert (bist_start_req_gold == bist_start_req_mutant);
        assert (grid_step_gold == grid_step_mutant);
        assert (gas_win0_first_gold == gas_win0_first_mutant);
        assert (gas_win0_len_gold == gas_win0_len_mutant);
        assert (gas_win1_first_gold == gas_win1_first_mutant);
        assert (gas_win1_len_gold == gas_win1_len_mutant);
        assert (peak_first_gold == peak_first_mutant);
        assert (peak_last_gold == peak_last_mutant);
        assert (scale_gold == scale_mutant);
        assert (irq_gold == irq_mutant);
        assert (gold.spi_rd_data == mutant.spi_rd_data);
        assert (gold.spi_rd_ack == mutant.spi_rd_ack);
    end

`ifndef OUTPUTS_ONLY
    // clocks and resets
    `SHARED(u_core_reset_sync.u_stage1)
    `SHARED(u_core_reset_sync.u_stage2)
    `SHARED(u_spi_cs_sync.u_stage1)
    `SHARED(u_spi_cs_sync.u_stage2)
    `SHARED(spi_ready)

    // spi domain and read path
    `SHARED(u_spi.u_ack_sync.u_stage1)
    `SHARED(u_spi.u_ack_sync.u_stage2)
    `SHARED(u_spi.stage)
    `SHARED(u_spi.bit_count)
    `SHARED(u_spi.read_frame)
    `SHARED(u_spi.word_addr)
    `SHARED(u_spi.shift)
    `SHARED(u_spi.fetch_req)
    `SHARED(u_spi.fetch_wanted)
    `SHARED(u_spi.miso_reg)
    `SHARED(u_spi.hold_addr)
    `SHARED(u_spi.hold_data)
    `SHARED(u_spi.hold_toggle)
    `SHARED(u_spi.u_fetch_sync.u_stage1)
    `SHARED(u_spi.u_fetch_sync.u_stage2)
    `SHARED(u_spi.fetch_busy)
    `SHARED(u_spi.fetch_ack)
    `SHARED(u_spi.fetch_data)
    `SHARED(u_spi.rd_req)
    `SHARED(u_spi.rd_addr)
    `SHARED(u_spi.wr_addr)
    `SHARED(u_spi.wr_data)

    // register file
    `SHARED(u_regs.ctrl)
    `SHARED(u_regs.irq_en)
    `SHARED(u_regs.bist_start_req)
    `SHARED(u_regs.grid_step)
    `SHARED(u_regs.gas_win0_first)
    `SHARED(u_regs.gas_win0_len)
    `SHARED(u_regs.gas_win1_first)
    `SHARED(u_regs.gas_win1_len)
    `SHARED(u_regs.peak_first)
    `SHARED(u_regs.peak_last)
    `SHARED(u_regs.scale)
    `SHARED(u_regs.events)
    `SHARED(u_regs.irq)
    `SHARED(u_regs.register_ack)
    `SHARED(u_regs.register_hit)
    `SHARED(u_regs.spectrum_pending)
    `SHARED(u_regs.host_spec_req)

    // write path
    // wr_valid is no output of the unit. a reset that meets no core edge may leave the mutant's
    // first stage set, and the next three edges give two strobes that the original lacks. the spi
    // side is then still reset or in its header, so both carry the cleared holding registers and
    // write 0 to the read-only ID.
    wire gold_first = gold.u_spi.u_write_sync.u_stage1;
    wire gold_second = gold.u_spi.u_write_sync.u_stage2;
    wire gold_seen = gold.u_spi.write_seen;
    wire gold_valid = gold.u_spi.wr_valid;
    wire mutant_first = mutant.u_spi.u_write_sync.u_stage1;
    wire mutant_second = mutant.u_spi.u_write_sync.u_stage2;
    wire mutant_seen = mutant.u_spi.write_seen;
    wire mutant_valid = mutant.u_spi.wr_valid;

    wire write_same = mutant_first == gold_first && mutant_second == gold_second
                      && mutant_seen == gold_seen && mutant_valid == gold_valid;

    // the mutant after such a reset, then after one, two and three core edges
    wire write_stale = mutant_first && !gold_first && !mutant_second && !mutant_seen && !mutant_valid;
    wire write_edge1 = mutant_second && !gold_second && !mutant_first && !mutant_seen && !mutant_valid;
    wire write_edge2 = mutant_seen && !gold_seen && !mutant_first && !mutant_second && mutant_valid;
    wire write_edge3 = mutant_first == gold_first && mutant_second == gold_second
                       && mutant_seen == gold_seen && mutant_valid && !gold_valid;

    wire write_rest = !gold_first && !gold_second && !gold_seen && !gold_valid
                      && gold.u_spi.wr_addr == 15'd0 && gold.u_spi.wr_data == 32'd0;
    wire hold_clear = !gold.u_spi.hold_toggle && gold.u_spi.hold_addr == 15'd0
                      && gold.u_spi.hold_data == 32'd0;

    always @*
        if (!write_same) begin
            assert (write_stale || write_edge1 || write_edge2 || write_edge3);
            assert (!gold_valid && gold.u_spi.wr_addr == 15'd0 && gold.u_spi.wr_data == 32'd0);
            if (!write_edge3)
                assert (write_rest && hold_clear && !gold.spi_ready && gold.u_spi.stage == 2'd0);
            if (write_stale)
                assert (!gold.u_spi_cs_sync.u_stage1 && !gold.u_spi_cs_sync.u_stage2
                        && gold.u_spi.bit_count <= 5'd1);
            if (write_edge1)
                assert (!gold.u_spi_cs_sync.u_stage2 && gold.u_spi.bit_count <= 5'd2);
            if (write_edge2)
                assert (gold.u_spi.bit_count <= 5'd3);
        end
`endif

endmodule
