`timescale 1ns/1fs

module stream_path_tb;

    parameter TAPS = 4;
    localparam PAD_WORDS = 16;
    localparam MAX_WORDS = 1 << 17;
    localparam real CORE_HALF = 4.34;

    reg         clk = 1'b0;
    reg         adc_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         adc_rst_n = 1'b0;
    reg  [11:0] adc_data = 12'd0;
    reg         adc_frame = 1'b0;
    reg         east_phase = 1'b0;
    wire        east_slot = !east_phase;
    reg         sweep_start_sync = 1'b0;
    reg         acq_en = 1'b0;
    reg         adc_reset = 1'b0;
    reg  [15:0] grid_step = 16'h4000;
    reg         bist_start_req = 1'b0;
    reg         bist_busy = 1'b0;
    reg         process_done = 1'b0;
    reg         trailer_sent = 1'b0;

    wire        bist_go;
    wire        process_start;
    wire [3:0]  rec_wr_req;
    wire [8:0]  rec_wr_addr0;
    wire [8:0]  rec_wr_addr1;
    wire [8:0]  rec_wr_addr2;
    wire [8:0]  rec_wr_addr3;
    wire [31:0] rec_wr_data0;
    wire [31:0] rec_wr_data1;
    wire [31:0] rec_wr_data2;
    wire [31:0] rec_wr_data3;
    wire        gas_point_valid;
    wire [9:0]  gas_point_index;
    wire [13:0] gas_point_value;
    wire        sweep_begin;
    wire        sweep_full_end;
    wire        sweep_abort;
    wire        stream_valid;
    wire [13:0] stream_word;
    wire        stream_idle;
    wire        trailer_req;
    wire        trailer_short;
    wire [15:0] trailer_number;
    wire [15:0] sweep_number;
    wire [1:0]  state;
    wire        evt_fifo_overflow;
    wire        evt_short_sweep;
    wire        evt_sweep_refused;
    wire        evt_grid_error;
    wire        evt_sweep_done;
    wire        evt_bist_refused;

    stream_path #(.TAPS(TAPS)) dut (
        .adc_clk           (adc_clk),
        .adc_rst_n         (adc_domain_rst_n),
        .adc_data          (adc_data),
        .adc_frame         (adc_frame),
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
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
        .stream_idle       (stream_idle),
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

    // stimulus and settings
    reg  [11:0] adc_words [0:MAX_WORDS-1];
    reg  [31:0] starts [0:15];
    integer     frames = 0;
    integer     total_words;
    integer     sweep_count = 0;
    integer     acq_off_frame = -1;
    integer     reset_frame = -1;
    integer     refuse_frame = -1;
    integer     bist_frame = -1;
    real        ppm = 0.0;
    real        adc_half;
    integer     log_file;
    reg  [1023:0] adc_path;
    reg  [1023:0] starts_path;
    reg  [1023:0] log_path;

    integer     cycle = 0;
    integer     errors = 0;
    integer     drive_index = -1;
    integer     captured_index = -1;
    integer     write_queue [$];
    integer     pop_count = 0;
    integer     trailer_left = 0;
    integer     done_delay = 0;

    initial begin
        if (!$value$plusargs("adc=%s", adc_path)) $fatal(1, "no +adc");
        if (!$value$plusargs("starts=%s", starts_path)) $fatal(1, "no +starts");
        if (!$value$plusargs("log=%s", log_path)) $fatal(1, "no +log");
        if (!$value$plusargs("frames=%d", frames)) $fatal(1, "no +frames");
        void'($value$plusargs("sweeps=%d", sweep_count));
        void'($value$plusargs("grid=%h", grid_step));
        void'($value$plusargs("ppm=%f", ppm));
        void'($value$plusargs("acq_off=%d", acq_off_frame));
        void'($value$plusargs("adc_reset=%d", reset_frame));
        void'($value$plusargs("refuse=%d", refuse_frame));
        void'($value$plusargs("bist=%d", bist_frame));
        $readmemh(adc_path, adc_words);
        $readmemh(starts_path, starts);
        total_words = 8 * frames;
        adc_half = 8.68 * (1.0 + ppm * 1.0e-6);
        log_file = $fopen(log_path, "w");
    end

    // clocks and resets
    always #(CORE_HALF) clk = !clk;

    initial begin
        #1;
        forever #(adc_half) adc_clk = !adc_clk;
    end

    initial begin
        #50 rst_n = 1'b1;
        #40 adc_rst_n = 1'b1;
        acq_en = 1'b1;
    end

    // the ADC domain reset follows ADC_RESET, released on the second ADC edge
    reg  [1:0] adc_release = 2'b00;
    wire       adc_domain_rst_n = adc_release[1];

    always @(posedge adc_clk or negedge adc_rst_n or posedge adc_reset) begin
        if (!adc_rst_n || adc_reset)
            adc_release <= 2'b00;
        else
            adc_release <= {adc_release[0], 1'b1};
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        east_phase <= !east_phase;
    end

    // ADC words, a pad of idle words first
    function integer frame_of(input integer index);
        frame_of = (index - PAD_WORDS) / 8;
    endfunction

    always @(negedge adc_clk) begin
        if (adc_rst_n) begin
            drive_index <= drive_index + 1;
            if (drive_index + 1 >= PAD_WORDS && drive_index + 1 < PAD_WORDS + total_words) begin
                adc_data <= adc_words[drive_index + 1 - PAD_WORDS];
                adc_frame <= (drive_index + 1 - PAD_WORDS) % 8 == 0;
            end else begin
                adc_data <= 12'd0;
                adc_frame <= 1'b0;
            end
        end
    end

    // host actions placed on the words being written
    integer sweep_next = 0;
    reg     bist_pending = 1'b0;
    reg     bist_taken = 1'b0;
    integer start_hold = 0;

    always @(posedge adc_clk) begin
        captured_index <= drive_index;
        if (dut.u_capture.capture_valid && !dut.u_capture.fifo_full)
            write_queue.push_back(captured_index);
        if (dut.u_capture.capture_valid && dut.u_capture.fifo_full)
            $fwrite(log_file, "O %0d\n", cycle);
        if (sweep_next < sweep_count && drive_index == PAD_WORDS + 8 * (starts[sweep_next] - 1) + 6) begin
            sweep_start_sync <= 1'b1;
            start_hold <= 40;
            sweep_next <= sweep_next + 1;
        end else if (start_hold > 0) begin
            start_hold <= start_hold - 1;
            if (start_hold == 1)
                sweep_start_sync <= 1'b0;
        end
        if (acq_off_frame >= 0 && drive_index == PAD_WORDS + 8 * acq_off_frame + 5)
            acq_en <= 1'b0;
        if (reset_frame >= 0 && drive_index == PAD_WORDS + 8 * reset_frame + 5)
            adc_reset <= 1'b1;
        if (reset_frame >= 0 && drive_index == PAD_WORDS + 8 * (reset_frame + 4))
            adc_reset <= 1'b0;
        if (refuse_frame >= 0 && drive_index == PAD_WORDS + 8 * refuse_frame) begin
            sweep_start_sync <= 1'b1;
            start_hold <= 40;
        end
        if (bist_frame >= 0 && drive_index == PAD_WORDS + 8 * bist_frame)
            bist_pending <= 1'b1;
    end

    // the register file gives a one-cycle request; the ADC reset drops what the FIFO holds
    always @(posedge clk) begin
        bist_start_req <= bist_pending && !bist_start_req && !bist_taken;
        if (bist_pending && !bist_start_req && !bist_taken)
            bist_taken <= 1'b1;
        if (adc_reset)
            write_queue.delete();
    end

    // pops: every word is popped once, in write order
    always @(posedge clk) begin
        if (dut.pop) begin
            if (write_queue.size() == 0) begin
                $display("ERROR pop from an empty FIFO at cycle %0d", cycle);
                errors = errors + 1;
            end else begin
                integer index;
                index = write_queue.pop_front();
                if (index >= PAD_WORDS && index < PAD_WORDS + total_words) begin
                    if (dut.head_data !== adc_words[index - PAD_WORDS]) begin
                        $display("ERROR word %0d popped as %h at cycle %0d", index, dut.head_data, cycle);
                        errors = errors + 1;
                    end
                    $fwrite(log_file, "P %0d %0d %0d %0d\n", cycle, frame_of(index), (index - PAD_WORDS) % 8, east_slot);
                end
            end
            pop_count = pop_count + 1;
        end
    end

    // stand-ins for the flyback and the east port
    always @(posedge clk) begin
        process_done <= 1'b0;
        trailer_sent <= 1'b0;
        if (process_start)
            done_delay <= 300;
        else if (done_delay > 0) begin
            done_delay <= done_delay - 1;
            process_done <= done_delay == 1;
        end
        if (trailer_req) begin
            trailer_left <= 25;
            $fwrite(log_file, "T %0d %0d %0d\n", cycle, trailer_short, trailer_number);
        end else if (trailer_left > 0) begin
            trailer_left <= trailer_left - 1;
            trailer_sent <= trailer_left == 1;
        end
        if (east_slot && stream_valid) begin
            $fwrite(log_file, "W %0d %0d\n", cycle, stream_word);
            if (trailer_left > 0) begin
                $display("ERROR stream word inside the trailer at cycle %0d", cycle);
                errors = errors + 1;
            end
        end
        if (bist_go)
            bist_busy <= 1'b1;
        if (state == 2'd3 && bist_busy && $urandom_range(0, 400) == 0)
            bist_busy <= 1'b0;
    end

    // outputs to the record buffers, the gas line search and the registers
    always @(posedge clk) begin
        if (rec_wr_req[0]) $fwrite(log_file, "R %0d 0 %0d %h\n", cycle, rec_wr_addr0, rec_wr_data0);
        if (rec_wr_req[1]) $fwrite(log_file, "R %0d 1 %0d %h\n", cycle, rec_wr_addr1, rec_wr_data1);
        if (rec_wr_req[2]) $fwrite(log_file, "R %0d 2 %0d %h\n", cycle, rec_wr_addr2, rec_wr_data2);
        if (rec_wr_req[3]) $fwrite(log_file, "R %0d 3 %0d %h\n", cycle, rec_wr_addr3, rec_wr_data3);
        if (gas_point_valid) $fwrite(log_file, "G %0d %0d %0d\n", cycle, gas_point_index, gas_point_value);
        if (sweep_begin) $fwrite(log_file, "E %0d begin %0d\n", cycle, sweep_number);
        if (sweep_full_end) $fwrite(log_file, "E %0d full_end %0d\n", cycle, sweep_number);
        if (sweep_abort) $fwrite(log_file, "E %0d abort %0d\n", cycle, sweep_number);
        if (process_start) $fwrite(log_file, "E %0d process_start %0d\n", cycle, sweep_number);
        if (evt_fifo_overflow) $fwrite(log_file, "E %0d fifo_overflow 0\n", cycle);
        if (evt_short_sweep) $fwrite(log_file, "E %0d short_sweep 0\n", cycle);
        if (evt_sweep_refused) $fwrite(log_file, "E %0d sweep_refused 0\n", cycle);
        if (evt_grid_error) $fwrite(log_file, "E %0d grid_error 0\n", cycle);
        if (evt_sweep_done) $fwrite(log_file, "E %0d sweep_done 0\n", cycle);
        if (evt_bist_refused) $fwrite(log_file, "E %0d bist_refused 0\n", cycle);
        if (bist_go) $fwrite(log_file, "E %0d bist_go 0\n", cycle);
    end

    reg [1:0] state_seen = 2'd0;

    always @(posedge clk) begin
        state_seen <= state;
        if (state != state_seen)
            $fwrite(log_file, "S %0d %0d\n", cycle, state);
    end

    // end of the run
    always @(posedge clk) begin
        if (drive_index >= PAD_WORDS + total_words + 64) begin
            $fwrite(log_file, "X %0d %0d\n", cycle, errors);
            $fclose(log_file);
            if (errors == 0)
                $display("BENCH DONE");
            else
                $display("BENCH FAIL %0d errors", errors);
            $finish;
        end
    end

endmodule
