module host_interface_unit (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    output wire        host_spec_req,
    output wire [9:0]  host_spec_addr,
    input  wire        host_spec_ack,
    input  wire [31:0] host_spec_data,

    output wire        acq_en,
    output wire        freeze_req,
    output wire        adc_reset,
    output wire        bist_start_req,
    output wire [15:0] grid_step,
    output wire [9:0]  gas_win0_first,
    output wire [9:0]  gas_win0_len,
    output wire [9:0]  gas_win1_first,
    output wire [9:0]  gas_win1_len,
    output wire [8:0]  peak_first,
    output wire [8:0]  peak_last,
    output wire [15:0] scale,
    output wire        irq,

    input  wire [1:0]  state,
    input  wire [15:0] sweep_count,
    input  wire        frozen,
    input  wire [15:0] spec_sweep,
    input  wire [17:0] span,
    input  wire        span_bad,
    input  wire [27:0] dist0,
    input  wire [27:0] dist1,
    input  wire [27:0] dist2,
    input  wire [27:0] dist3,
    input  wire        dist_valid,

    input  wire        bist_done,
    input  wire        bist_fail,
    input  wire [7:0]  bist_fail_mask,
    input  wire [9:0]  bist_fail_addr0,
    input  wire [9:0]  bist_fail_addr1,
    input  wire [9:0]  bist_fail_addr2,
    input  wire [9:0]  bist_fail_addr3,
    input  wire [9:0]  bist_fail_addr4,
    input  wire [9:0]  bist_fail_addr5,
    input  wire [9:0]  bist_fail_addr6,
    input  wire [9:0]  bist_fail_addr7,

    input  wire        evt_sweep_done,
    input  wire        evt_bist_end,
    input  wire        evt_fifo_overflow,
    input  wire        evt_short_sweep,
    input  wire        evt_sweep_refused,
    input  wire        evt_bist_refused,
    input  wire        evt_grid_error
);

    // clocks and resets as fsi_core wires them, in either mode
    wire clk_spi;
    wire rst_n_core_sync;
    wire rst_n_core;
    wire rst_n_spi_cs;
    wire spi_cs_n_sync;
    reg  spi_ready;
    wire rst_n_spi;

    clock_mux u_clk_spi_mux (
        .clk0    (spi_sclk),
        .clk1    (clk_core),
        .select  (test_mode),
        .clk_out (clk_spi)
    );

    reset_sync u_core_reset_sync (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .rst_n_sync (rst_n_core_sync)
    );

    reset_mux u_core_reset_mux (
        .rst_n_func (rst_n_core_sync),
        .rst_n_test (rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (rst_n_core)
    );

    reset_mux u_spi_cs_reset_mux (
        .rst_n_func (rst_n_core && spi_cs_n),
        .rst_n_test (rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (rst_n_spi_cs)
    );

    sync_clear u_spi_cs_sync (
        .clk     (clk_core),
        .rst_n   (rst_n_core),
        .clear_n (rst_n_spi_cs),
        .d       (spi_cs_n),
        .q       (spi_cs_n_sync)
    );

    always @(posedge clk_core or negedge rst_n_core) begin
        if (!rst_n_core)
            spi_ready <= 1'b0;
        else if (spi_cs_n_sync)
            spi_ready <= 1'b1;
    end

    reset_mux u_spi_reset_mux (
        .rst_n_func (spi_ready && !spi_cs_n),
        .rst_n_test (rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (rst_n_spi)
    );

    // host interface
    wire        spi_wr_valid;
    wire [14:0] spi_wr_addr;
    wire [31:0] spi_wr_data;
    wire        spi_rd_req;
    wire [14:0] spi_rd_addr;
    wire [31:0] spi_rd_data;
    wire        spi_rd_ack;

    spi_slave u_spi (
        .sclk      (clk_spi),
        .spi_rst_n (rst_n_spi),
        .mosi      (spi_mosi),
        .miso      (spi_miso),
        .clk       (clk_core),
        .rst_n     (rst_n_core),
        .wr_valid  (spi_wr_valid),
        .wr_addr   (spi_wr_addr),
        .wr_data   (spi_wr_data),
        .rd_req    (spi_rd_req),
        .rd_addr   (spi_rd_addr),
        .rd_data   (spi_rd_data),
        .rd_ack    (spi_rd_ack)
    );

    reg_file u_regs (
        .clk               (clk_core),
        .rst_n             (rst_n_core),
        .wr_valid          (spi_wr_valid),
        .wr_addr           (spi_wr_addr),
        .wr_data           (spi_wr_data),
        .rd_req            (spi_rd_req),
        .rd_addr           (spi_rd_addr),
        .rd_data           (spi_rd_data),
        .rd_ack            (spi_rd_ack),
        .host_spec_req     (host_spec_req),
        .host_spec_addr    (host_spec_addr),
        .host_spec_ack     (host_spec_ack),
        .host_spec_data    (host_spec_data),
        .acq_en            (acq_en),
        .freeze_req        (freeze_req),
        .adc_reset         (adc_reset),
        .bist_start_req    (bist_start_req),
        .grid_step         (grid_step),
        .gas_win0_first    (gas_win0_first),
        .gas_win0_len      (gas_win0_len),
        .gas_win1_first    (gas_win1_first),
        .gas_win1_len      (gas_win1_len),
        .peak_first        (peak_first),
        .peak_last         (peak_last),
        .scale             (scale),
        .irq               (irq),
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

endmodule
