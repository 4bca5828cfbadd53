module fsi_core (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    input  wire        adc_clk,
    input  wire [11:0] adc_data,
    input  wire        adc_frame,
    input  wire        sweep_start,

    output wire [13:0] east_data,
    output wire        east_valid,
    output wire        east_clk,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq,
    output wire        bist_done,
    output wire        bist_fail
);

    localparam [1:0] STATE_PROCESSING = 2'd2;

    wire        clk_adc;
    wire        clk_spi;
    wire        clk_east;
    wire        east_div;
    wire        east_q90;
    wire        east_div_source;
    wire        east_q90_source;
    wire        east_slot;

    wire        rst_n_core_sync;
    wire        rst_n_core;
    wire        adc_reset_in_n;
    wire        rst_n_adc_sync;
    wire        rst_n_adc;
    wire        rst_n_spi_cs_func;
    wire        rst_n_spi_cs;
    wire        spi_cs_n_sync;
    reg         spi_ready;
    wire        rst_n_spi_func;
    wire        rst_n_spi;
    wire        sweep_start_sync;

    // registers and control
    wire        acq_en;
    wire        freeze_req;
    wire        adc_reset;
    wire        bist_start_req;
    wire [15:0] grid_step;
    wire [9:0]  gas_win0_first;
    wire [9:0]  gas_win0_len;
    wire [9:0]  gas_win1_first;
    wire [9:0]  gas_win1_len;
    wire [8:0]  peak_first;
    wire [8:0]  peak_last;
    wire [15:0] scale;

    wire        spi_wr_valid;
    wire [14:0] spi_wr_addr;
    wire [31:0] spi_wr_data;
    wire        spi_rd_req;
    wire [14:0] spi_rd_addr;
    wire [31:0] spi_rd_data;
    wire        spi_rd_ack;

    // sweep control and stream
    wire [1:0]  state;
    wire        bist_go;
    wire        process_start;
    wire        process_done;
    wire        stream_valid;
    wire [13:0] stream_word;
    wire        trailer_req;
    wire        trailer_short;
    wire        trailer_sent;
    wire [15:0] trailer_number;
    wire [15:0] sweep_number;
    wire        evt_fifo_overflow;
    wire        evt_short_sweep;
    wire        evt_sweep_refused;
    wire        evt_grid_error;
    wire        evt_sweep_done;
    wire        evt_bist_refused;

    wire        gas_point_valid;
    wire [9:0]  gas_point_index;
    wire [13:0] gas_point_value;
    wire        sweep_begin;
    wire        sweep_full_end;
    wire        sweep_abort;

    // processing results
    wire        frozen;
    wire [15:0] spec_sweep;
    wire [17:0] span;
    wire        span_bad;
    wire [27:0] dist0;
    wire [27:0] dist1;
    wire [27:0] dist2;
    wire [27:0] dist3;
    wire        dist_valid;

    wire        host_spec_req;
    wire [9:0]  host_spec_addr;
    wire        host_spec_ack;
    wire [31:0] host_spec_data;

    // record buffers
    wire [3:0]  rec_wr_req;
    wire [8:0]  rec_wr_addr0;
    wire [8:0]  rec_wr_addr1;
    wire [8:0]  rec_wr_addr2;
    wire [8:0]  rec_wr_addr3;
    wire [31:0] rec_wr_data0;
    wire [31:0] rec_wr_data1;
    wire [31:0] rec_wr_data2;
    wire [31:0] rec_wr_data3;
    wire [3:0]  rec_rd_req;
    wire [8:0]  rec_rd_addr;
    wire [31:0] rec_rdata0;
    wire [31:0] rec_rdata1;
    wire [31:0] rec_rdata2;
    wire [31:0] rec_rdata3;

    wire        processing;
    wire [3:0]  rec_req;
    wire        rec_we;
    wire [8:0]  rec_addr0;
    wire [8:0]  rec_addr1;
    wire [8:0]  rec_addr2;
    wire [8:0]  rec_addr3;

    // work banks and spectrum buffers
    wire        wb0_a_req;
    wire        wb0_a_we;
    wire [8:0]  wb0_a_addr;
    wire [31:0] wb0_a_wdata;
    wire [31:0] wb0_a_rdata;
    wire        wb0_b_req;
    wire        wb0_b_we;
    wire [8:0]  wb0_b_addr;
    wire [31:0] wb0_b_wdata;
    wire [31:0] wb0_b_rdata;
    wire        wb1_a_req;
    wire        wb1_a_we;
    wire [8:0]  wb1_a_addr;
    wire [31:0] wb1_a_wdata;
    wire [31:0] wb1_a_rdata;
    wire        wb1_b_req;
    wire        wb1_b_we;
    wire [8:0]  wb1_b_addr;
    wire [31:0] wb1_b_wdata;
    wire [31:0] wb1_b_rdata;

    wire        spec0_req;
    wire        spec0_we;
    wire [8:0]  spec0_addr;
    wire [31:0] spec0_wdata;
    wire [31:0] spec0_wmask;
    wire [31:0] spec0_rdata;
    wire        spec1_req;
    wire        spec1_we;
    wire [8:0]  spec1_addr;
    wire [31:0] spec1_wdata;
    wire [31:0] spec1_wmask;
    wire [31:0] spec1_rdata;

    // memory test
    wire        bist_en;
    wire        bist_req;
    wire        bist_we;
    wire [8:0]  bist_addr;
    wire        bist_wbit;
    wire        bist_port_b;
    wire        bist_busy;
    wire [7:0]  bist_fail_mask;
    wire [9:0]  bist_fail_addr0;
    wire [9:0]  bist_fail_addr1;
    wire [9:0]  bist_fail_addr2;
    wire [9:0]  bist_fail_addr3;
    wire [9:0]  bist_fail_addr4;
    wire [9:0]  bist_fail_addr5;
    wire [9:0]  bist_fail_addr6;
    wire [9:0]  bist_fail_addr7;
    wire        evt_bist_end;

    // test clock muxes
    clock_mux u_clk_adc_mux (
        .clk0    (adc_clk),
        .clk1    (clk_core),
        .select  (test_mode),
        .clk_out (clk_adc)
    );

    clock_mux u_clk_spi_mux (
        .clk0    (spi_sclk),
        .clk1    (clk_core),
        .select  (test_mode),
        .clk_out (clk_spi)
    );

    // forwarded east clocks
    clock_buffer u_east_div_buf (
        .clk_in  (east_div_source),
        .clk_out (east_div)
    );

    clock_buffer u_east_q90_buf (
        .clk_in  (east_q90_source),
        .clk_out (east_q90)
    );

    clock_mux u_clk_east_mux (
        .clk0    (east_q90),
        .clk1    (clk_core),
        .select  (test_mode),
        .clk_out (clk_east)
    );

    clock_buffer u_east_clk_buf (
        .clk_in  (east_div),
        .clk_out (east_clk)
    );

    // core reset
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

    // adc reset
    // test_mode masks CTRL.ADC_RESET, a scan flop, so that the synchronizer's
    // own reset stays on the rst_n pin during shift
    assign adc_reset_in_n = rst_n_core && (!adc_reset || test_mode);

    reset_sync u_adc_reset_sync (
        .clk        (clk_adc),
        .rst_n      (adc_reset_in_n),
        .rst_n_sync (rst_n_adc_sync)
    );

    reset_mux u_adc_reset_mux (
        .rst_n_func (rst_n_adc_sync),
        .rst_n_test (rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (rst_n_adc)
    );

    // spi reset
    // the spi domain leaves reset as spi_cs_n falls, with no synchronizer,
    // because spi_sclk is low then and a synchronizer on it would lose the
    // first bits. spi_ready holds off a frame that began during the core
    // reset until spi_cs_n has been seen high. spi_cs_n low clears the first
    // stage of its synchronizer at once, so spi_ready rises only at an edge
    // after one at which spi_cs_n was still high, and releases a frame at most
    // one core cycle after spi_cs_n falls, ahead of its first spi_sclk edge.
    assign rst_n_spi_cs_func = rst_n_core && spi_cs_n;

    reset_mux u_spi_cs_reset_mux (
        .rst_n_func (rst_n_spi_cs_func),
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

    assign rst_n_spi_func = spi_ready && !spi_cs_n;

    reset_mux u_spi_reset_mux (
        .rst_n_func (rst_n_spi_func),
        .rst_n_test (rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (rst_n_spi)
    );

    // sweep start
    sync_2ff u_sweep_start_sync (
        .clk   (clk_core),
        .rst_n (rst_n_core),
        .d     (sweep_start),
        .q     (sweep_start_sync)
    );

    // stream path
    stream_path u_stream (
        .adc_clk           (clk_adc),
        .adc_rst_n         (rst_n_adc),
        .adc_data          (adc_data),
        .adc_frame         (adc_frame),
        .clk               (clk_core),
        .rst_n             (rst_n_core),
        .scan_en           (scan_en),
        .east_slot         (east_slot),
        .sweep_start_sync  (sweep_start_sync),
        .acq_en            (acq_en),
        .adc_reset         (adc_reset),
        .grid_step         (grid_step),
        .bist_start_req    (bist_start_req),
        .bist_go           (bist_go),
        .bist_busy         (bist_busy),
        .process_start     (process_start),
        .process_done      (process_done),
        .rec_wr_req        (rec_wr_req),
        .rec_wr_addr0      (rec_wr_addr0),
        .rec_wr_addr1      (rec_wr_addr1),
        .rec_wr_addr2      (rec_wr_addr2),
        .rec_wr_addr3      (rec_wr_addr3),
        .rec_wr_data0      (rec_wr_data0),
        .rec_wr_data1      (rec_wr_data1),
        .rec_wr_data2      (rec_wr_data2),
        .rec_wr_data3      (rec_wr_data3),
        .gas_point_valid   (gas_point_valid),
        .gas_point_index   (gas_point_index),
        .gas_point_value   (gas_point_value),
        .sweep_begin       (sweep_begin),
        .sweep_full_end    (sweep_full_end),
        .sweep_abort       (sweep_abort),
        .stream_valid      (stream_valid),
        .stream_word       (stream_word),
        .stream_idle       (),
        .trailer_req       (trailer_req),
        .trailer_short     (trailer_short),
        .trailer_number    (trailer_number),
        .sweep_number      (sweep_number),
        .trailer_sent      (trailer_sent),
        .state             (state),
        .evt_fifo_overflow (evt_fifo_overflow),
        .evt_short_sweep   (evt_short_sweep),
        .evt_sweep_refused (evt_sweep_refused),
        .evt_grid_error    (evt_grid_error),
        .evt_sweep_done    (evt_sweep_done),
        .evt_bist_refused  (evt_bist_refused)
    );

    // flyback processing
    flyback u_flyback (
        .clk             (clk_core),
        .rst_n           (rst_n_core),
        .scan_en         (scan_en),
        .process_start   (process_start),
        .process_done    (process_done),
        .sweep_begin     (sweep_begin),
        .sweep_full_end  (sweep_full_end),
        .sweep_abort     (sweep_abort),
        .gas_point_valid (gas_point_valid),
        .gas_point_index (gas_point_index),
        .gas_point_value (gas_point_value),
        .sweep_number    (sweep_number),
        .rec_rd_req      (rec_rd_req),
        .rec_rd_addr     (rec_rd_addr),
        .rec_rdata0      (rec_rdata0),
        .rec_rdata1      (rec_rdata1),
        .rec_rdata2      (rec_rdata2),
        .rec_rdata3      (rec_rdata3),
        .wb0_a_req       (wb0_a_req),
        .wb0_a_we        (wb0_a_we),
        .wb0_a_addr      (wb0_a_addr),
        .wb0_a_wdata     (wb0_a_wdata),
        .wb0_a_rdata     (wb0_a_rdata),
        .wb0_b_req       (wb0_b_req),
        .wb0_b_we        (wb0_b_we),
        .wb0_b_addr      (wb0_b_addr),
        .wb0_b_wdata     (wb0_b_wdata),
        .wb0_b_rdata     (wb0_b_rdata),
        .wb1_a_req       (wb1_a_req),
        .wb1_a_we        (wb1_a_we),
        .wb1_a_addr      (wb1_a_addr),
        .wb1_a_wdata     (wb1_a_wdata),
        .wb1_a_rdata     (wb1_a_rdata),
        .wb1_b_req       (wb1_b_req),
        .wb1_b_we        (wb1_b_we),
        .wb1_b_addr      (wb1_b_addr),
        .wb1_b_wdata     (wb1_b_wdata),
        .wb1_b_rdata     (wb1_b_rdata),
        .spec0_req       (spec0_req),
        .spec0_we        (spec0_we),
        .spec0_addr      (spec0_addr),
        .spec0_wdata     (spec0_wdata),
        .spec0_wmask     (spec0_wmask),
        .spec0_rdata     (spec0_rdata),
        .spec1_req       (spec1_req),
        .spec1_we        (spec1_we),
        .spec1_addr      (spec1_addr),
        .spec1_wdata     (spec1_wdata),
        .spec1_wmask     (spec1_wmask),
        .spec1_rdata     (spec1_rdata),
        .host_spec_req   (host_spec_req),
        .host_spec_addr  (host_spec_addr),
        .host_spec_ack   (host_spec_ack),
        .host_spec_data  (host_spec_data),
        .gas_win0_first  (gas_win0_first),
        .gas_win0_len    (gas_win0_len),
        .gas_win1_first  (gas_win1_first),
        .gas_win1_len    (gas_win1_len),
        .peak_first      (peak_first),
        .peak_last       (peak_last),
        .scale           (scale),
        .freeze_req      (freeze_req),
        .frozen          (frozen),
        .spec_sweep      (spec_sweep),
        .span            (span),
        .span_bad        (span_bad),
        .dist0           (dist0),
        .dist1           (dist1),
        .dist2           (dist2),
        .dist3           (dist3),
        .dist_valid      (dist_valid)
    );

    // record buffer access
    // the record writer owns the buffers during a sweep, the transform during processing
    assign processing = state == STATE_PROCESSING;
    assign rec_req = processing ? rec_rd_req : rec_wr_req;
    assign rec_we = !processing;
    assign rec_addr0 = processing ? rec_rd_addr : rec_wr_addr0;
    assign rec_addr1 = processing ? rec_rd_addr : rec_wr_addr1;
    assign rec_addr2 = processing ? rec_rd_addr : rec_wr_addr2;
    assign rec_addr3 = processing ? rec_rd_addr : rec_wr_addr3;

    sram_sp_512x32 #(.MASKED_WRITES(0)) u_rec0 (
        .clk       (clk_core),
        .rst_n     (rst_n_core),
        .req       (rec_req[0]),
        .we        (rec_we),
        .addr      (rec_addr0),
        .wdata     (rec_wr_data0),
        .wmask     (32'hffffffff),
        .rdata     (rec_rdata0),
        .bist_en   (bist_en),
        .bist_req  (bist_req),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_wbit (bist_wbit)
    );

    sram_sp_512x32 #(.MASKED_WRITES(0)) u_rec1 (
        .clk       (clk_core),
        .rst_n     (rst_n_core),
        .req       (rec_req[1]),
        .we        (rec_we),
        .addr      (rec_addr1),
        .wdata     (rec_wr_data1),
        .wmask     (32'hffffffff),
        .rdata     (rec_rdata1),
        .bist_en   (bist_en),
        .bist_req  (bist_req),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_wbit (bist_wbit)
    );

    sram_sp_512x32 #(.MASKED_WRITES(0)) u_rec2 (
        .clk       (clk_core),
        .rst_n     (rst_n_core),
        .req       (rec_req[2]),
        .we        (rec_we),
        .addr      (rec_addr2),
        .wdata     (rec_wr_data2),
        .wmask     (32'hffffffff),
        .rdata     (rec_rdata2),
        .bist_en   (bist_en),
        .bist_req  (bist_req),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_wbit (bist_wbit)
    );

    sram_sp_512x32 #(.MASKED_WRITES(0)) u_rec3 (
        .clk       (clk_core),
        .rst_n     (rst_n_core),
        .req       (rec_req[3]),
        .we        (rec_we),
        .addr      (rec_addr3),
        .wdata     (rec_wr_data3),
        .wmask     (32'hffffffff),
        .rdata     (rec_rdata3),
        .bist_en   (bist_en),
        .bist_req  (bist_req),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_wbit (bist_wbit)
    );

    // work banks
    sram_tp_512x32 #(.MASKED_WRITES(0)) u_wb0 (
        .clk         (clk_core),
        .rst_n       (rst_n_core),
        .a_req       (wb0_a_req),
        .a_we        (wb0_a_we),
        .a_addr      (wb0_a_addr),
        .a_wdata     (wb0_a_wdata),
        .a_wmask     (32'hffffffff),
        .a_rdata     (wb0_a_rdata),
        .b_req       (wb0_b_req),
        .b_we        (wb0_b_we),
        .b_addr      (wb0_b_addr),
        .b_wdata     (wb0_b_wdata),
        .b_wmask     (32'hffffffff),
        .b_rdata     (wb0_b_rdata),
        .bist_en     (bist_en),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wbit   (bist_wbit),
        .bist_port_b (bist_port_b)
    );

    sram_tp_512x32 #(.MASKED_WRITES(0)) u_wb1 (
        .clk         (clk_core),
        .rst_n       (rst_n_core),
        .a_req       (wb1_a_req),
        .a_we        (wb1_a_we),
        .a_addr      (wb1_a_addr),
        .a_wdata     (wb1_a_wdata),
        .a_wmask     (32'hffffffff),
        .a_rdata     (wb1_a_rdata),
        .b_req       (wb1_b_req),
        .b_we        (wb1_b_we),
        .b_addr      (wb1_b_addr),
        .b_wdata     (wb1_b_wdata),
        .b_wmask     (32'hffffffff),
        .b_rdata     (wb1_b_rdata),
        .bist_en     (bist_en),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wbit   (bist_wbit),
        .bist_port_b (bist_port_b)
    );

    // spectrum buffers
    sram_sp_512x32 u_spec0 (
        .clk       (clk_core),
        .rst_n     (rst_n_core),
        .req       (spec0_req),
        .we        (spec0_we),
        .addr      (spec0_addr),
        .wdata     (spec0_wdata),
        .wmask     (spec0_wmask),
        .rdata     (spec0_rdata),
        .bist_en   (bist_en),
        .bist_req  (bist_req),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_wbit (bist_wbit)
    );

    sram_sp_512x32 u_spec1 (
        .clk       (clk_core),
        .rst_n     (rst_n_core),
        .req       (spec1_req),
        .we        (spec1_we),
        .addr      (spec1_addr),
        .wdata     (spec1_wdata),
        .wmask     (spec1_wmask),
        .rdata     (spec1_rdata),
        .bist_en   (bist_en),
        .bist_req  (bist_req),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_wbit (bist_wbit)
    );

    // memory test
    mbist_ctrl u_mbist (
        .clk         (clk_core),
        .rst_n       (rst_n_core),
        .scan_en     (scan_en),
        .start       (bist_go),
        .bist_en     (bist_en),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wbit   (bist_wbit),
        .bist_port_b (bist_port_b),
        .rdata_rec0  (rec_rdata0),
        .rdata_rec1  (rec_rdata1),
        .rdata_rec2  (rec_rdata2),
        .rdata_rec3  (rec_rdata3),
        .rdata_spec0 (spec0_rdata),
        .rdata_spec1 (spec1_rdata),
        .rdata_wb0_a (wb0_a_rdata),
        .rdata_wb0_b (wb0_b_rdata),
        .rdata_wb1_a (wb1_a_rdata),
        .rdata_wb1_b (wb1_b_rdata),
        .busy        (bist_busy),
        .done        (bist_done),
        .fail        (bist_fail),
        .fail_mask   (bist_fail_mask),
        .fail_addr0  (bist_fail_addr0),
        .fail_addr1  (bist_fail_addr1),
        .fail_addr2  (bist_fail_addr2),
        .fail_addr3  (bist_fail_addr3),
        .fail_addr4  (bist_fail_addr4),
        .fail_addr5  (bist_fail_addr5),
        .fail_addr6  (bist_fail_addr6),
        .fail_addr7  (bist_fail_addr7),
        .evt_bist_end (evt_bist_end)
    );

    // host interface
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
        .state             (state),
        .sweep_count       (sweep_number),
        .evt_fifo_overflow (evt_fifo_overflow),
        .evt_short_sweep   (evt_short_sweep),
        .evt_sweep_refused (evt_sweep_refused),
        .evt_grid_error    (evt_grid_error),
        .evt_sweep_done    (evt_sweep_done),
        .evt_bist_refused  (evt_bist_refused),
        .evt_bist_end      (evt_bist_end),
        .frozen            (frozen),
        .spec_sweep        (spec_sweep),
        .span              (span),
        .span_bad          (span_bad),
        .dist0             (dist0),
        .dist1             (dist1),
        .dist2             (dist2),
        .dist3             (dist3),
        .dist_valid        (dist_valid),
        .host_spec_req     (host_spec_req),
        .host_spec_addr    (host_spec_addr),
        .host_spec_ack     (host_spec_ack),
        .host_spec_data    (host_spec_data),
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
        .irq               (irq)
    );

    // east port
    east_port u_east (
        .clk             (clk_core),
        .rst_n           (rst_n_core),
        .clk_east        (clk_east),
        .east_div_source (east_div_source),
        .east_q90_source (east_q90_source),
        .east_slot       (east_slot),
        .stream_valid    (stream_valid),
        .stream_word     (stream_word),
        .trailer_req     (trailer_req),
        .trailer_short   (trailer_short),
        .trailer_number  (trailer_number[9:0]),
        .span            (span),
        .span_bad        (span_bad),
        .dist0           (dist0),
        .dist1           (dist1),
        .dist2           (dist2),
        .dist3           (dist3),
        .dist_valid      (dist_valid),
        .trailer_sent    (trailer_sent),
        .east_data       (east_data),
        .east_valid      (east_valid)
    );

endmodule
