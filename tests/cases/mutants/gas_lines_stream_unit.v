module gas_lines_stream_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clk_east,

    input  wire [5:0]  fifo_count,
    input  wire [11:0] head_data,
    input  wire        head_frame,
    output wire        pop,

    input  wire        sweep_start_sync,
    input  wire        acq_en,
    input  wire        adc_reset,
    input  wire [15:0] grid_step,
    input  wire        bist_start_req,
    input  wire        bist_busy,
    output wire        bist_go,
    output wire        process_start,
    output wire [15:0] sweep_number,
    output wire [1:0]  state,
    output wire        evt_short_sweep,
    output wire        evt_sweep_refused,
    output wire        evt_grid_error,
    output wire        evt_sweep_done,
    output wire        evt_bist_refused,

    output wire [3:0]  rec_wr_req,
    output wire [8:0]  rec_wr_addr,
    output wire [31:0] rec_wr_data,

    output wire        east_div_source,
    output wire [13:0] east_data,
    output wire        east_valid,

    input  wire [9:0]  gas_win0_first,
    input  wire [9:0]  gas_win0_len,
    input  wire [9:0]  gas_win1_first,
    input  wire [9:0]  gas_win1_len,

    input  wire        mag_valid,
    input  wire [1:0]  mag_channel,
    input  wire [8:0]  mag_bin,
    input  wire [15:0] mag_value,
    output wire        mag_ready,
    output wire        spec0_req,
    output wire        spec0_we,
    output wire [8:0]  spec0_addr,
    output wire [31:0] spec0_wdata,
    output wire [31:0] spec0_wmask,
    input  wire [31:0] spec0_rdata,
    output wire        spec1_req,
    output wire        spec1_we,
    output wire [8:0]  spec1_addr,
    output wire [31:0] spec1_wdata,
    output wire [31:0] spec1_wmask,
    input  wire [31:0] spec1_rdata,
    input  wire        host_spec_req,
    input  wire [9:0]  host_spec_addr,
    output wire        host_spec_ack,
    output wire [31:0] host_spec_data,
    input  wire [8:0]  peak_first,
    input  wire [8:0]  peak_last,
    input  wire [15:0] scale,
    input  wire        freeze_req,
    output wire        frozen,
    output wire [15:0] spec_sweep,
    output wire [17:0] span,
    output wire        span_bad,
    output wire [27:0] dist0,
    output wire [27:0] dist1,
    output wire [27:0] dist2,
    output wire [27:0] dist3,
    output wire        dist_valid,
    output wire        process_done
);

    // the core reset as fsi_core makes it with test_mode low
    wire rst_n_core;

    reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_n_sync (rst_n_core)
    );

    // Only the back reads what the mutation changes, and the front reads the back only
    // through east_slot, trailer_sent and process_done, so a miter may share the front.
    wire        east_slot;
    wire        trailer_sent;
    wire        sweep_begin;
    wire        sweep_full_end;
    wire        sweep_abort;
    wire        gas_point_valid;
    wire [9:0]  gas_point_index;
    wire [13:0] gas_point_value;
    wire        stream_valid;
    wire [13:0] stream_word;
    wire        trailer_req;
    wire        trailer_short;
    wire [15:0] trailer_number;

    gas_lines_stream_front u_front (
        .clk               (clk),
        .rst_n_core        (rst_n_core),
        .scan_en           (scan_en),
        .east_slot         (east_slot),
        .trailer_sent      (trailer_sent),
        .process_done      (process_done),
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

    gas_lines_stream_back u_back (
        .clk             (clk),
        .rst_n_core      (rst_n_core),
        .clk_east        (clk_east),
        .east_slot       (east_slot),
        .trailer_sent    (trailer_sent),
        .east_div_source (east_div_source),
        .east_data       (east_data),
        .east_valid      (east_valid),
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
        .mag_ready       (mag_ready),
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
        .dist_valid      (dist_valid),
        .process_done    (process_done)
    );

endmodule

// the stream path from the pops to the record writer, as in stream_path; the FIFO is left free
module gas_lines_stream_front (
    input  wire        clk,
    input  wire        rst_n_core,
    input  wire        scan_en,
    input  wire        east_slot,
    input  wire        trailer_sent,
    input  wire        process_done,

    input  wire [5:0]  fifo_count,
    input  wire [11:0] head_data,
    input  wire        head_frame,
    output wire        pop,

    input  wire        sweep_start_sync,
    input  wire        acq_en,
    input  wire        adc_reset,
    input  wire [15:0] grid_step,
    input  wire        bist_start_req,
    input  wire        bist_busy,
    output wire        bist_go,
    output wire        process_start,
    output wire [15:0] sweep_number,
    output wire [1:0]  state,
    output wire        evt_short_sweep,
    output wire        evt_sweep_refused,
    output wire        evt_grid_error,
    output wire        evt_sweep_done,
    output wire        evt_bist_refused,

    output wire [3:0]  rec_wr_req,
    output wire [8:0]  rec_wr_addr,
    output wire [31:0] rec_wr_data,

    output wire        sweep_begin,
    output wire        sweep_full_end,
    output wire        sweep_abort,
    output wire        gas_point_valid,
    output wire [9:0]  gas_point_index,
    output wire [13:0] gas_point_value,
    output wire        stream_valid,
    output wire [13:0] stream_word,
    output wire        trailer_req,
    output wire        trailer_short,
    output wire [15:0] trailer_number
);

    wire        word_valid;
    wire [11:0] word_data;
    wire        word_frame;
    wire [2:0]  word_slot;
    wire        slot_mode;
    wire        sample_live;
    wire        sample_first;
    wire        record_done;

    slot_reader u_reader (
        .clk        (clk),
        .rst_n      (rst_n_core),
        .east_slot  (east_slot),
        .slot_mode  (slot_mode),
        .adc_reset  (adc_reset),
        .fifo_count (fifo_count),
        .head_data  (head_data),
        .head_frame (head_frame),
        .pop        (pop),
        .word_valid (word_valid),
        .word_data  (word_data),
        .word_frame (word_frame),
        .word_slot  (word_slot)
    );

    sweep_ctrl u_control (
        .clk               (clk),
        .rst_n             (rst_n_core),
        .sweep_start_sync  (sweep_start_sync),
        .acq_en            (acq_en),
        .adc_reset         (adc_reset),
        .word_valid        (word_valid),
        .word_frame        (word_frame),
        .slot_mode         (slot_mode),
        .sample_live       (sample_live),
        .sample_first      (sample_first),
        .record_done       (record_done),
        .bist_start_req    (bist_start_req),
        .bist_busy         (bist_busy),
        .bist_go           (bist_go),
        .process_start     (process_start),
        .process_done      (process_done),
        .sweep_full_end    (sweep_full_end),
        .sweep_abort       (sweep_abort),
        .trailer_req       (trailer_req),
        .trailer_short     (trailer_short),
        .trailer_number    (trailer_number),
        .trailer_sent      (trailer_sent),
        .sweep_number      (sweep_number),
        .state             (state),
        .stream_idle       (),
        .evt_short_sweep   (evt_short_sweep),
        .evt_sweep_refused (evt_sweep_refused),
        .evt_sweep_done    (evt_sweep_done),
        .evt_bist_refused  (evt_bist_refused)
    );

    wire        phase_valid;
    wire        phase_first;
    wire [15:0] phase_step;
    wire        cross_valid;
    wire [5:0]  cross_mu;
    wire [9:0]  cross_index;
    wire [13:0] gas_quotient;

    cordic_phase u_cordic (
        .clk          (clk),
        .rst_n        (rst_n_core),
        .scan_en      (scan_en),
        .sample_live  (sample_live),
        .sample_first (sample_first),
        .sample_slot  (word_slot),
        .sample_data  (word_data),
        .phase_valid  (phase_valid),
        .phase_first  (phase_first),
        .phase_step   (phase_step)
    );

    phase_grid #(.TAPS(4)) u_grid (
        .clk         (clk),
        .rst_n       (rst_n_core),
        .grid_step   (grid_step),
        .phase_valid (phase_valid),
        .phase_first (phase_first),
        .phase_step  (phase_step),
        .cross_valid (cross_valid),
        .cross_mu    (cross_mu),
        .cross_index (cross_index),
        .grid_error  (evt_grid_error)
    );

    gas_normalizer u_normalizer (
        .clk          (clk),
        .rst_n        (rst_n_core),
        .sample_live  (sample_live),
        .sample_slot  (word_slot),
        .sample_data  (word_data),
        .gas_quotient (gas_quotient)
    );

    wire        delayed_valid;
    wire        delayed_first;
    wire [2:0]  delayed_slot;
    wire [11:0] delayed_data;

    stream_delay #(.WIDTH(16), .STAGES(9)) u_sample_delay (
        .clk       (clk),
        .rst_n     (rst_n_core),
        .scan_en   (scan_en),
        .step      (!east_slot),
        .in_valid  (sample_live),
        .in_data   ({sample_first, word_slot, word_data}),
        .out_valid (delayed_valid),
        .out_data  ({delayed_first, delayed_slot, delayed_data})
    );

    wire        point_valid;
    wire [13:0] point_value;
    wire [2:0]  point_slot;
    wire [9:0]  point_index;
    wire        point_begin;

    interpolator #(.TAPS(4)) u_interpolator (
        .clk          (clk),
        .rst_n        (rst_n_core),
        .scan_en      (scan_en),
        .in_valid     (delayed_valid),
        .in_first     (delayed_first),
        .in_slot      (delayed_slot),
        .in_data      (delayed_data),
        .gas_quotient (gas_quotient),
        .cross_valid  (cross_valid),
        .cross_mu     (cross_mu),
        .cross_index  (cross_index),
        .word_valid   (point_valid),
        .word_value   (point_value),
        .word_slot    (point_slot),
        .word_index   (point_index),
        .word_begin   (point_begin)
    );

    stream_delay #(.WIDTH(14), .STAGES(4)) u_word_delay (
        .clk       (clk),
        .rst_n     (rst_n_core),
        .scan_en   (scan_en),
        .step      (east_slot),
        .in_valid  (point_valid),
        .in_data   (point_value),
        .out_valid (stream_valid),
        .out_data  (stream_word)
    );


    record_writer u_writer (
        .clk             (clk),
        .rst_n           (rst_n_core),
        .word_valid      (point_valid),
        .word_value      (point_value),
        .word_slot       (point_slot),
        .word_index      (point_index),
        .word_begin      (point_begin),
        .sweep_abort     (sweep_abort),
        .write_req       (rec_wr_req),
        .write_addr      (rec_wr_addr),
        .write_data      (rec_wr_data),
        .record_done     (record_done),
        .gas_point_valid (gas_point_valid),
        .gas_point_index (gas_point_index),
        .gas_point_value (gas_point_value),
        .sweep_begin     (sweep_begin)
    );

endmodule

// the slot marker, the gas lines and every reader of them, as in fsi_core and flyback; the
// transform is left free
module gas_lines_stream_back (
    input  wire        clk,
    input  wire        rst_n_core,
    input  wire        clk_east,
    output wire        east_slot,
    output wire        trailer_sent,
    output wire        east_div_source,
    output wire [13:0] east_data,
    output wire        east_valid,

    input  wire        stream_valid,
    input  wire [13:0] stream_word,
    input  wire        trailer_req,
    input  wire        trailer_short,
    input  wire [15:0] trailer_number,
    input  wire        sweep_begin,
    input  wire        sweep_full_end,
    input  wire        sweep_abort,
    input  wire        gas_point_valid,
    input  wire [9:0]  gas_point_index,
    input  wire [13:0] gas_point_value,
    input  wire        process_start,
    input  wire [15:0] sweep_number,

    input  wire [9:0]  gas_win0_first,
    input  wire [9:0]  gas_win0_len,
    input  wire [9:0]  gas_win1_first,
    input  wire [9:0]  gas_win1_len,

    input  wire        mag_valid,
    input  wire [1:0]  mag_channel,
    input  wire [8:0]  mag_bin,
    input  wire [15:0] mag_value,
    output wire        mag_ready,
    output wire        spec0_req,
    output wire        spec0_we,
    output wire [8:0]  spec0_addr,
    output wire [31:0] spec0_wdata,
    output wire [31:0] spec0_wmask,
    input  wire [31:0] spec0_rdata,
    output wire        spec1_req,
    output wire        spec1_we,
    output wire [8:0]  spec1_addr,
    output wire [31:0] spec1_wdata,
    output wire [31:0] spec1_wmask,
    input  wire [31:0] spec1_rdata,
    input  wire        host_spec_req,
    input  wire [9:0]  host_spec_addr,
    output wire        host_spec_ack,
    output wire [31:0] host_spec_data,
    input  wire [8:0]  peak_first,
    input  wire [8:0]  peak_last,
    input  wire [15:0] scale,
    input  wire        freeze_req,
    output wire        frozen,
    output wire [15:0] spec_sweep,
    output wire [17:0] span,
    output wire        span_bad,
    output wire [27:0] dist0,
    output wire [27:0] dist1,
    output wire [27:0] dist2,
    output wire [27:0] dist3,
    output wire        dist_valid,
    output wire        process_done
);

    east_port u_east (
        .clk             (clk),
        .rst_n           (rst_n_core),
        .clk_east        (clk_east),
        .east_div_source (east_div_source),
        .east_q90_source (),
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

    wire        lines_ready;
    wire        line0_found;
    wire [9:0]  line0_index;
    wire [13:0] line0_left;
    wire [13:0] line0_center;
    wire [13:0] line0_right;
    wire        line1_found;
    wire [9:0]  line1_index;
    wire [13:0] line1_left;
    wire [13:0] line1_center;
    wire [13:0] line1_right;

    gas_lines u_gas_lines (
        .clk             (clk),
        .rst_n           (rst_n_core),
        .sweep_begin     (sweep_begin),
        .sweep_full_end  (sweep_full_end),
        .sweep_abort     (sweep_abort),
        .gas_point_valid (gas_point_valid),
        .gas_point_index (gas_point_index),
        .gas_point_value (gas_point_value),
        .gas_win0_first  (gas_win0_first),
        .gas_win0_len    (gas_win0_len),
        .gas_win1_first  (gas_win1_first),
        .gas_win1_len    (gas_win1_len),
        .lines_ready     (lines_ready),
        .line0_found     (line0_found),
        .line0_index     (line0_index),
        .line0_left      (line0_left),
        .line0_center    (line0_center),
        .line0_right     (line0_right),
        .line1_found     (line1_found),
        .line1_index     (line1_index),
        .line1_left      (line1_left),
        .line1_center    (line1_center),
        .line1_right     (line1_right)
    );

    spectrum_peak #(.RD_LATENCY(3)) u_spectrum_peak (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .process_start  (process_start),
        .sweep_number   (sweep_number),
        .mag_valid      (mag_valid),
        .mag_channel    (mag_channel),
        .mag_bin        (mag_bin),
        .mag_value      (mag_value),
        .mag_ready      (mag_ready),
        .lines_ready    (lines_ready),
        .line0_found    (line0_found),
        .line0_index    (line0_index),
        .line0_left     (line0_left),
        .line0_center   (line0_center),
        .line0_right    (line0_right),
        .line1_found    (line1_found),
        .line1_index    (line1_index),
        .line1_left     (line1_left),
        .line1_center   (line1_center),
        .line1_right    (line1_right),
        .spec0_req      (spec0_req),
        .spec0_we       (spec0_we),
        .spec0_addr     (spec0_addr),
        .spec0_wdata    (spec0_wdata),
        .spec0_wmask    (spec0_wmask),
        .spec0_rdata    (spec0_rdata),
        .spec1_req      (spec1_req),
        .spec1_we       (spec1_we),
        .spec1_addr     (spec1_addr),
        .spec1_wdata    (spec1_wdata),
        .spec1_wmask    (spec1_wmask),
        .spec1_rdata    (spec1_rdata),
        .host_spec_req  (host_spec_req),
        .host_spec_addr (host_spec_addr),
        .host_spec_ack  (host_spec_ack),
        .host_spec_data (host_spec_data),
        .peak_first     (peak_first),
        .peak_last      (peak_last),
        .scale          (scale),
        .freeze_req     (freeze_req),
        .frozen         (frozen),
        .spec_sweep     (spec_sweep),
        .span           (span),
        .span_bad       (span_bad),
        .dist0          (dist0),
        .dist1          (dist1),
        .dist2          (dist2),
        .dist3          (dist3),
        .dist_valid     (dist_valid),
        .process_done   (process_done)
    );

endmodule
