module stream_path #(
    parameter TAPS = 4
) (
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire [11:0] adc_data,
    input  wire        adc_frame,

    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        east_slot,
    input  wire        sweep_start_sync,
    input  wire        acq_en,
    input  wire        adc_reset,
    input  wire [15:0] grid_step,

    input  wire        bist_start_req,
    output wire        bist_go,
    input  wire        bist_busy,
    output wire        process_start,
    input  wire        process_done,

    output wire [3:0]  rec_wr_req,
    output wire [8:0]  rec_wr_addr0,
    output wire [8:0]  rec_wr_addr1,
    output wire [8:0]  rec_wr_addr2,
    output wire [8:0]  rec_wr_addr3,
    output wire [31:0] rec_wr_data0,
    output wire [31:0] rec_wr_data1,
    output wire [31:0] rec_wr_data2,
    output wire [31:0] rec_wr_data3,

    output wire        gas_point_valid,
    output wire [9:0]  gas_point_index,
    output wire [13:0] gas_point_value,
    output wire        sweep_begin,
    output wire        sweep_full_end,
    output wire        sweep_abort,

    output wire        stream_valid,
    output wire [13:0] stream_word,
    output wire        stream_idle,

    output wire        trailer_req,
    output wire        trailer_short,
    output wire [15:0] trailer_number,
    output wire [15:0] sweep_number,
    input  wire        trailer_sent,

    output wire [1:0]  state,
    output wire        evt_fifo_overflow,
    output wire        evt_short_sweep,
    output wire        evt_sweep_refused,
    output wire        evt_grid_error,
    output wire        evt_sweep_done,
    output wire        evt_bist_refused
);

    wire        pop;
    wire [11:0] head_data;
    wire        head_frame;
    wire [5:0]  fifo_count;

    wire        word_valid;
    wire [11:0] word_data;
    wire        word_frame;
    wire [2:0]  word_slot;

    wire        slot_mode;
    wire        sample_live;
    wire        sample_first;
    wire        record_done;

    wire        phase_valid;
    wire        phase_first;
    wire [15:0] phase_step;

    wire        cross_valid;
    wire [5:0]  cross_mu;
    wire [9:0]  cross_index;

    wire [13:0] gas_quotient;

    wire        delayed_valid;
    wire        delayed_first;
    wire [2:0]  delayed_slot;
    wire [11:0] delayed_data;

    wire        point_valid;
    wire [13:0] point_value;
    wire [2:0]  point_slot;
    wire [9:0]  point_index;
    wire        point_begin;

    wire [8:0]  write_addr;
    wire [31:0] write_data;

    // capture and pop
    adc_capture u_capture (
        .adc_clk    (adc_clk),
        .adc_rst_n  (adc_rst_n),
        .adc_data   (adc_data),
        .adc_frame  (adc_frame),
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .adc_reset  (adc_reset),
        .pop        (pop),
        .head_data  (head_data),
        .head_frame (head_frame),
        .count      (fifo_count),
        .overflow   (evt_fifo_overflow)
    );

    slot_reader u_reader (
        .clk        (clk),
        .rst_n      (rst_n),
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
        .rst_n             (rst_n),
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
        .stream_idle       (stream_idle),
        .evt_short_sweep   (evt_short_sweep),
        .evt_sweep_refused (evt_sweep_refused),
        .evt_sweep_done    (evt_sweep_done),
        .evt_bist_refused  (evt_bist_refused)
    );

    // phase, grid and gas quotient, in step with the pops
    cordic_phase u_cordic (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .sample_live  (sample_live),
        .sample_first (sample_first),
        .sample_slot  (word_slot),
        .sample_data  (word_data),
        .phase_valid  (phase_valid),
        .phase_first  (phase_first),
        .phase_step   (phase_step)
    );

    phase_grid #(.TAPS(TAPS)) u_grid (
        .clk         (clk),
        .rst_n       (rst_n),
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
        .rst_n        (rst_n),
        .sample_live  (sample_live),
        .sample_slot  (word_slot),
        .sample_data  (word_data),
        .gas_quotient (gas_quotient)
    );

    // samples reach the interpolator 18 cycles after their pop, with the gas quotient
    stream_delay #(.WIDTH(16), .STAGES(9)) u_sample_delay (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .step      (!east_slot),
        .in_valid  (sample_live),
        .in_data   ({sample_first, word_slot, word_data}),
        .out_valid (delayed_valid),
        .out_data  ({delayed_first, delayed_slot, delayed_data})
    );

    interpolator #(.TAPS(TAPS)) u_interpolator (
        .clk          (clk),
        .rst_n        (rst_n),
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

    // words leave 32 cycles after the pop that completed them
    stream_delay #(.WIDTH(14), .STAGES(4)) u_word_delay (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .step      (east_slot),
        .in_valid  (point_valid),
        .in_data   (point_value),
        .out_valid (stream_valid),
        .out_data  (stream_word)
    );

    record_writer u_writer (
        .clk             (clk),
        .rst_n           (rst_n),
        .word_valid      (point_valid),
        .word_value      (point_value),
        .word_slot       (point_slot),
        .word_index      (point_index),
        .word_begin      (point_begin),
        .sweep_abort     (sweep_abort),
        .write_req       (rec_wr_req),
        .write_addr      (write_addr),
        .write_data      (write_data),
        .record_done     (record_done),
        .gas_point_valid (gas_point_valid),
        .gas_point_index (gas_point_index),
        .gas_point_value (gas_point_value),
        .sweep_begin     (sweep_begin)
    );

    assign rec_wr_addr0 = write_addr;
    assign rec_wr_addr1 = write_addr;
    assign rec_wr_addr2 = write_addr;
    assign rec_wr_addr3 = write_addr;
    assign rec_wr_data0 = write_data;
    assign rec_wr_data1 = write_data;
    assign rec_wr_data2 = write_data;
    assign rec_wr_data3 = write_data;

endmodule
