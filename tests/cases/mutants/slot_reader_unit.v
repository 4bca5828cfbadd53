module slot_reader_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        adc_clk,
    input  wire [11:0] adc_data,
    input  wire        adc_frame,

    input  wire        east_slot,
    input  wire        sweep_start_sync,
    input  wire        acq_en,
    input  wire        adc_reset,
    input  wire        record_done,
    input  wire        bist_start_req,
    input  wire        bist_busy,
    input  wire        process_done,
    input  wire        trailer_sent,

    output wire        evt_fifo_overflow,
    output wire        bist_go,
    output wire        process_start,
    output wire        sweep_full_end,
    output wire        sweep_abort,
    output wire        trailer_req,
    output wire        trailer_short,
    output wire [15:0] trailer_number,
    output wire [15:0] sweep_number,
    output wire [1:0]  state,
    output wire        stream_idle,
    output wire        evt_short_sweep,
    output wire        evt_sweep_refused,
    output wire        evt_sweep_done,
    output wire        evt_bist_refused,

    output wire        phase_valid,
    output wire        phase_first,
    output wire [15:0] phase_step,
    output wire [13:0] gas_quotient,
    output wire        delayed_valid,
    output wire        delayed_first,
    output wire [2:0]  delayed_slot,
    output wire [11:0] delayed_data
);

    // both resets as fsi_core makes them with test_mode low
    wire rst_n_core;
    wire rst_n_adc;

    reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_n_sync (rst_n_core)
    );

    reset_sync u_adc_reset_sync (
        .clk        (adc_clk),
        .rst_n      (rst_n_core && !adc_reset),
        .rst_n_sync (rst_n_adc)
    );

    // the slot reader with the FIFO it pops and every reader of its words, as in stream_path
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

    adc_capture u_capture (
        .adc_clk    (adc_clk),
        .adc_rst_n  (rst_n_adc),
        .adc_data   (adc_data),
        .adc_frame  (adc_frame),
        .clk        (clk),
        .rst_n      (rst_n_core),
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
        .stream_idle       (stream_idle),
        .evt_short_sweep   (evt_short_sweep),
        .evt_sweep_refused (evt_sweep_refused),
        .evt_sweep_done    (evt_sweep_done),
        .evt_bist_refused  (evt_bist_refused)
    );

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

    gas_normalizer u_normalizer (
        .clk          (clk),
        .rst_n        (rst_n_core),
        .sample_live  (sample_live),
        .sample_slot  (word_slot),
        .sample_data  (word_data),
        .gas_quotient (gas_quotient)
    );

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

endmodule
