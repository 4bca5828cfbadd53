`timescale 1ps/1ps

module radome_fsi_tb;

  localparam longint CORE_START_PS = 20_000;
  localparam longint ADC_NOMINAL_PS = 17_360;
  localparam longint ADC_LAUNCH_PS = 4_000;
  localparam int     LATENCY = 32;
  localparam int     POINTS = 1024;
  localparam int     MAX_WORDS = 1 << 19;
  localparam int     MAX_CASES = 6;
  localparam int     MAX_SWEEPS = 12;
  localparam int     MAX_RUN_SWEEPS = 256;
  localparam int     MAX_SETTINGS = 8;
  localparam logic [13:0] TRAILER_HEADER = 14'h2000;
  // the release 1.3 cases, generated into the patched copy, which runs from the repository root
  localparam string CASE_DIR = "tests/cases/";

  // register map
  localparam int REG_ID = 'h00;
  localparam int REG_CTRL = 'h01;
  localparam int REG_STATUS = 'h02;
  localparam int REG_EVENTS = 'h03;
  localparam int REG_IRQ_EN = 'h04;
  localparam int REG_GRID_STEP = 'h05;
  localparam int REG_GAS_WIN0 = 'h06;
  localparam int REG_GAS_WIN1 = 'h07;
  localparam int REG_PEAK_WIN = 'h08;
  localparam int REG_SCALE = 'h09;
  localparam int REG_SWEEP_COUNT = 'h0A;
  localparam int REG_SPEC_SWEEP = 'h0B;
  localparam int REG_SPAN = 'h0C;
  localparam int REG_BIST_FAIL = 'h11;
  localparam int SPEC0_BASE = 'h1000;
  localparam int SPEC1_BASE = 'h1200;
  // ID of release 2.0: "FSI", base revision 2, metal revision 0; every case of the model states it too
  localparam logic [31:0] CHIP_ID = 32'h4653_4930;

  localparam logic [31:0] CTRL_ACQ_EN = 32'h001;
  localparam logic [31:0] CTRL_FREEZE = 32'h002;
  localparam logic [31:0] CTRL_ADC_RESET = 32'h004;
  localparam logic [31:0] CTRL_BIST_START = 32'h100;

  localparam logic [31:0] EVENT_SWEEP_DONE = 32'h01;
  localparam logic [31:0] EVENT_BIST_END = 32'h02;
  localparam logic [31:0] EVENT_FIFO_OVERFLOW = 32'h04;
  localparam logic [31:0] EVENT_SHORT_SWEEP = 32'h08;
  localparam logic [31:0] EVENT_SWEEP_REFUSED = 32'h10;
  localparam logic [31:0] EVENT_BIST_REFUSED = 32'h20;
  localparam logic [31:0] EVENT_GRID_ERROR = 32'h40;
  localparam logic [31:0] EVENT_SPAN_BAD = 32'h80;
  localparam logic [31:0] EVENTS_ALL = 32'hFF;
  localparam logic [31:0] IRQ_EN_RESET = 32'hFF;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ACQUISITION = 1;
  localparam int STATE_PROCESSING = 2;
  localparam int STATE_BIST = 3;

  localparam logic [31:0] STATUS_FROZEN = 32'h10;

  // pins
  logic        clk_core = 0;
  logic        rst_n = 1;
  logic        test_mode = 1;
  logic        scan_en = 0;
  logic        adc_clk = 0;
  logic [11:0] adc_data = 0;
  logic        adc_frame = 0;
  logic        sweep_start = 0;
  logic        spi_sclk = 0;
  logic        spi_cs_n = 1;
  logic        spi_mosi = 0;
  wire         east_clk;
  wire  [13:0] east_data;
  wire         east_valid;
  wire         spi_miso;
  wire         irq;
  wire         bist_done;
  wire         bist_fail;

  radome_fsi dut (
    .adc_clk     (adc_clk),
    .adc_data    (adc_data),
    .adc_frame   (adc_frame),
    .sweep_start (sweep_start),
    .east_clk    (east_clk),
    .east_data   (east_data),
    .east_valid  (east_valid),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  // errors and end of run
  string  test_name = "workload";
  int     error_count = 0;
  longint watchdog_ns = 5_000_000;

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0d ns: %s", $time / 1000, message);
    if (error_count == 200) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  task automatic check_equal(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected)
      report_error($sformatf("%s is 0x%08x, expected 0x%08x", what, seen, expected));
  endtask

  // core clock, every edge on an even picosecond
  longint core_half_ps = 4_340;
  longint core_period_ps = 8_680;

  initial begin
    real period_ns;
    period_ns = 8.68;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_ps = 2 * longint'($rtoi(period_ns * 250.0 + 0.5));
    core_period_ps = 2 * core_half_ps;
    #(CORE_START_PS);
    forever begin
      clk_core = 1;
      #(core_half_ps);
      clk_core = 0;
      #(core_half_ps);
    end
  end

  function automatic longint edge_at(input longint t);
    return (t - CORE_START_PS) / core_period_ps;
  endfunction

  function automatic longint first_edge_after(input longint t);
    if (t < CORE_START_PS)
      return 0;
    return (t - CORE_START_PS) / core_period_ps + 1;
  endfunction

  function automatic longint now_edge();
    return edge_at($time);
  endfunction

  // ADC clock, every edge on an odd picosecond so that none meets a core edge
  real    adc_ppm = 0.0;
  longint adc_base_ps = 30_000;
  longint adc_edge_count = 0;

  function automatic longint adc_edge_time(input longint cycle);
    real period;
    period = ADC_NOMINAL_PS / (1.0 + adc_ppm * 1.0e-6);
    return adc_base_ps + 2 * longint'($floor(cycle * period / 2.0)) + 1;
  endfunction

  // a new offset keeps the next edge where it was
  task automatic set_adc_ppm(input real ppm);
    longint next_rise;
    real period;
    @(posedge adc_clk);
    #1;
    next_rise = adc_edge_time(adc_edge_count);
    adc_ppm = ppm;
    period = ADC_NOMINAL_PS / (1.0 + adc_ppm * 1.0e-6);
    adc_base_ps = next_rise - 1 - 2 * longint'($floor(adc_edge_count * period / 2.0));
  endtask

  initial begin
    longint rise;
    forever begin
      rise = adc_edge_time(adc_edge_count);
      #(rise - $time);
      adc_clk = 1;
      adc_edge_count++;
      #(ADC_NOMINAL_PS / 2);
      adc_clk = 0;
    end
  end

  // case data, several cases of a run placed one after the other
  int          case_total = 0;
  int          case_frame_base [MAX_CASES];
  int          case_sweep_first [MAX_CASES];
  int          case_sweep_total [MAX_CASES];
  int          case_settings_total [MAX_CASES];
  int          case_settings_address [MAX_CASES][MAX_SETTINGS];
  logic [31:0] case_settings_data [MAX_CASES][MAX_SETTINGS];

  int          sweep_total = 0;
  int          sweep_frame0 [MAX_SWEEPS];
  int          sweep_points [MAX_SWEEPS];
  bit          sweep_short [MAX_SWEEPS];
  int          sweep_stream_base [MAX_SWEEPS];
  int          sweep_point_base [MAX_SWEEPS];
  int          sweep_processed [MAX_SWEEPS];

  logic [11:0] adc_words [MAX_WORDS];
  int          adc_word_total = 0;
  logic [15:0] stream_words [MAX_SWEEPS * POINTS * 5];
  int          complete_frames [MAX_SWEEPS * POINTS];
  logic [15:0] trailer_words [MAX_SWEEPS * 12];
  logic [31:0] result_words [MAX_SWEEPS * 5];
  logic [31:0] spec0_words [MAX_SWEEPS * 512];
  logic [31:0] spec1_words [MAX_SWEEPS * 512];

  int          stream_total = 0;
  int          point_total = 0;
  int          processed_total = 0;

  task automatic load_case(input string name);
    string  directory;
    string  line;
    string  key;
    int     file;
    int     index;
    int     sweeps;
    int     processed;
    int     frames;
    int     number;
    int     frame0;
    int     used;
    int     points;
    int     short_flag;
    int     first_sweep;
    logic [47:0] settings [MAX_SETTINGS];
    logic [31:0] model_id;
    bit          model_id_seen;

    index = case_total;
    model_id_seen = 0;
    directory = {CASE_DIR, name, "/"};
    file = $fopen({directory, "case.txt"}, "r");
    if (file == 0) begin
      report_error({"cannot open ", directory, "case.txt"});
      finish_run();
    end

    case_frame_base[index] = adc_word_total / 8;
    first_sweep = sweep_total;
    sweeps = 0;
    processed = 0;
    frames = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      key = "";
      void'($sscanf(line, "%s", key));
      if (key == "frames")
        void'($sscanf(line, "%s %d", key, frames));
      else if (key == "id") begin
        model_id = '0;
        void'($sscanf(line, "%s %h", key, model_id));
        model_id_seen = 1;
        if (model_id != CHIP_ID)
          report_error($sformatf("case %s: the model's ID is 0x%08x, the bench expects 0x%08x", name, model_id, CHIP_ID));
      end
      else if (key == "sweep") begin
        void'($sscanf(line, "sweep %d frame0 %d frames %d points %d short %d",
                      number, frame0, used, points, short_flag));
        sweep_frame0[sweep_total] = case_frame_base[index] + frame0;
        sweep_points[sweep_total] = points;
        sweep_short[sweep_total] = short_flag != 0;
        sweep_stream_base[sweep_total] = stream_total;
        sweep_point_base[sweep_total] = point_total;
        sweep_processed[sweep_total] = short_flag != 0 ? -1 : processed_total + processed;
        if (short_flag == 0)
          processed++;
        stream_total += 5 * points;
        point_total += points;
        sweep_total++;
        sweeps++;
      end
    end
    $fclose(file);

    if (!model_id_seen)
      report_error({"no id in ", directory, "case.txt"});

    if (frames == 0 || sweeps == 0) begin
      report_error({"no frames or sweeps in ", directory, "case.txt"});
      finish_run();
    end

    case_sweep_first[index] = first_sweep;
    case_sweep_total[index] = sweeps;

    $readmemh({directory, "adc.hex"}, adc_words, adc_word_total, adc_word_total + 8 * frames - 1);
    $readmemh({directory, "stream.hex"}, stream_words, sweep_stream_base[first_sweep], stream_total - 1);
    $readmemh({directory, "complete.hex"}, complete_frames, sweep_point_base[first_sweep], point_total - 1);
    $readmemh({directory, "trailer.hex"}, trailer_words, 12 * first_sweep, 12 * sweep_total - 1);
    if (processed > 0) begin
      $readmemh({directory, "results.hex"}, result_words, 5 * processed_total, 5 * (processed_total + processed) - 1);
      $readmemh({directory, "spec0.hex"}, spec0_words, 512 * processed_total, 512 * (processed_total + processed) - 1);
      $readmemh({directory, "spec1.hex"}, spec1_words, 512 * processed_total, 512 * (processed_total + processed) - 1);
    end

    // completion frames are given within the case
    for (int p = sweep_point_base[first_sweep]; p < point_total; p++)
      complete_frames[p] += case_frame_base[index];

    for (int s = 0; s < MAX_SETTINGS; s++)
      settings[s] = '1;
    $readmemh({directory, "settings.hex"}, settings);
    case_settings_total[index] = 0;
    for (int s = 0; s < MAX_SETTINGS; s++) begin
      if (settings[s] != '1) begin
        case_settings_address[index][case_settings_total[index]] = int'(settings[s][47:32]);
        case_settings_data[index][case_settings_total[index]] = settings[s][31:0];
        case_settings_total[index]++;
      end
    end

    adc_word_total += 8 * frames;
    processed_total += processed;
    case_total++;
    $display("case %s: %0d frames from frame %0d, %0d sweeps", name, frames, case_frame_base[index], sweeps);
  endtask

  // ADC driver: one word an ADC cycle, case words from the jump target on, filler frames otherwise
  int  adc_position = 0;
  int  presented_sample = -1;
  int  captured_sample = -1;
  bit  captured_valid = 0;
  int  jump_target = -1;
  int  jump_position = -1;
  int  position_edge_offset = 0;
  bit  adc_held = 1;
  int  adc_release_edges = 0;

  // pop prediction state
  int     pop_edge [MAX_WORDS];
  int     fifo_sample [$];
  longint fifo_avail [$];
  longint pop_enable_from = 0;
  bit     predict_sweep = 0;
  longint slot_rule_from = 0;
  bit     start_armed = 0;
  longint armed_from = 0;
  int     sweep_end_sample = -1;
  int     predicted_start [$];
  // The slot rule holds from the synchronized start edge. The prediction takes it from there only
  // where idle pops fall off the slots (start_edge_pop, short_trailers, restart_trailers). In the
  // other runs idle pops land on slots, where both rules pop alike while two words wait, and the
  // prediction keeps the idle rule up to the frame word: after an ADC-domain release it does not
  // hold the FIFO's level to the word, and only the idle rule brings it back to two.
  bit     slot_rule_at_start = 0;
  int     fifo_peak = 0;
  bit     overflow_expected = 0;

  // Waits loop on a change that every call shares (presented_sample, monitor_run and run_total,
  // words_monitored, fifo_model_updates) rather than on an expression of a task's own variables.
  // The simulator gives each call of such a wait a trigger of its own and evaluates every one of
  // them at every step of a run.
  int     fifo_model_updates = 0;
  int     words_monitored = 0;

  initial begin
    for (int i = 0; i < MAX_WORDS; i++)
      pop_edge[i] = -1;
  end

  always @(posedge adc_clk) begin
    // the word captured at the previous edge enters the FIFO now
    if (captured_valid && !adc_held && adc_release_edges == 0) begin
      fifo_sample.push_back(captured_sample);
      fifo_avail.push_back(first_edge_after($time) + 2);
      fifo_model_updates++;
      if (fifo_sample.size() > fifo_peak)
        fifo_peak = fifo_sample.size();
      if (fifo_sample.size() > 32 && !overflow_expected)
        report_error("the predicted FIFO level exceeds 32 entries");
    end
    captured_valid = !adc_held && adc_release_edges == 0;
    captured_sample = presented_sample;
    if (!adc_held && adc_release_edges > 0)
      adc_release_edges--;

    #(ADC_LAUNCH_PS);
    adc_position++;
    position_edge_offset = int'(adc_edge_count - 1) - adc_position;
    if (jump_target >= 0 && (jump_position < 0 ? adc_position % 8 == 0 : adc_position == jump_position)) begin
      presented_sample = jump_target;
      jump_target = -1;
      jump_position = -1;
    end
    else if (presented_sample >= 0 && presented_sample + 1 < adc_word_total)
      presented_sample++;
    else
      presented_sample = -1;
    adc_frame = adc_position % 8 == 0;
    adc_data = presented_sample >= 0 ? adc_words[presented_sample] : 12'h000;
  end

  task automatic hold_adc_domain();
    adc_held = 1;
    fifo_sample.delete();
    fifo_avail.delete();
  endtask

  // the release is taken two ADC edges late, as the synchronizer does
  task automatic release_adc_domain(input int extra_edges);
    adc_held = 0;
    adc_release_edges = 2 + extra_edges;
  endtask

  // continue the ADC stream at a frame of a case, from the next frame boundary
  task automatic play_from(input int frame);
    jump_position = -1;
    jump_target = 8 * frame;
    while (presented_sample != 8 * frame)
      @(presented_sample);
  endtask

  // idle frames from the next word on
  task automatic play_idle();
    jump_target = -1;
    jump_position = -1;
    if (presented_sample >= 0)
      presented_sample = adc_word_total - 1;
    wait (presented_sample < 0);
  endtask

  task automatic play_case(input int index);
    play_from(case_frame_base[index]);
  endtask

  // time at which the word at an ADC stream position reaches the pins
  function automatic longint presentation_time(input int position);
    return adc_edge_time(longint'(position + position_edge_offset)) + ADC_LAUNCH_PS;
  endfunction

  // slot parity from the forwarded clock, measured after every reset
  int slot_parity = 0;

  task automatic measure_slot_parity();
    @(posedge east_clk);
    slot_parity = int'(now_edge() % 2);
  endtask

  // Stretch one ADC cycle so that every ADC edge falls half a core cycle before an east slot, so
  // that idle pops land on slots. The run start_edge_pop moves them one core cycle off the slots.
  task automatic align_adc_phase();
    longint next_rise;
    longint phase;
    longint stretch;
    @(posedge adc_clk);
    #1;
    next_rise = adc_edge_time(adc_edge_count);
    phase = (next_rise - CORE_START_PS - slot_parity * core_period_ps + core_half_ps) % (2 * core_period_ps);
    stretch = (2 * core_period_ps - phase + 1) % (2 * core_period_ps);
    adc_base_ps += stretch;
  endtask

  // pop prediction, evaluated half a core cycle after each rising edge
  always @(negedge clk_core) begin
    longint cycle;
    int     visible;
    bit     slot_rule;
    bit     pop;
    int     sample;
    cycle = edge_at($time - core_half_ps);
    if (rst_n && cycle >= pop_enable_from) begin
      visible = 0;
      while (visible < fifo_avail.size() && fifo_avail[visible] <= cycle)
        visible++;
      slot_rule = (predict_sweep && cycle >= slot_rule_from) ||
                  (slot_rule_at_start && start_armed && cycle >= armed_from);
      pop = slot_rule ? (east_clk && visible >= 1) : (visible >= 3);
      if (pop) begin
        sample = fifo_sample.pop_front();
        void'(fifo_avail.pop_front());
        fifo_model_updates++;
        if (sample >= 0)
          pop_edge[sample] = int'(cycle);
        if (start_armed && cycle >= armed_from && sample >= 0 && sample % 8 == 0) begin
          start_armed = 0;
          predicted_start.push_back(sample / 8);
          if (!predict_sweep)
            slot_rule_from = cycle + 1;
          predict_sweep = 1;
          if (!east_clk)
            report_error($sformatf("the prediction pops the frame word of the sweep at frame %0d off an east slot",
                                   sample / 8));
        end
        if (predict_sweep && sample == sweep_end_sample) begin
          predict_sweep = 0;
          sweep_end_sample = -1;
        end
      end
    end
  end

  // sweeps as the bench starts them, in the order they leave the east port
  int     run_total = 0;
  int     run_sweep [MAX_RUN_SWEEPS];
  int     run_number [MAX_RUN_SWEEPS];
  bit     run_cut [MAX_RUN_SWEEPS];
  bit     run_lost [MAX_RUN_SWEEPS];
  bit     run_done [MAX_RUN_SWEEPS];
  bit     run_frozen [MAX_RUN_SWEEPS];
  bit     run_unchecked [MAX_RUN_SWEEPS];
  // the trailer's SHORT bit decides whether the run ended short
  bit     run_open [MAX_RUN_SWEEPS];
  int     run_words [MAX_RUN_SWEEPS];
  longint run_first_point_edge [MAX_RUN_SWEEPS];
  longint run_last_word_edge [MAX_RUN_SWEEPS];
  longint run_trailer_edge [MAX_RUN_SWEEPS];
  int     sweeps_started = 0;
  bit     freeze_effective = 0;
  bit     span_bad_pending = 0;
  int     spec_sweep_expected = 0;
  int     spec_source = -1;

  // sweep start, raised while the frame's first word is on the pins
  task automatic start_sweep(input int index);
    int frame;
    frame = sweep_frame0[index];
    if (adc_ppm != 0.0)
      align_adc_phase();
    while (presented_sample != 8 * frame)
      @(presented_sample);
    #1_000;
    sweep_start = 1;
    sweeps_started++;
    run_sweep[run_total] = index;
    run_number[run_total] = sweeps_started;
    run_cut[run_total] = 0;
    run_lost[run_total] = 0;
    run_done[run_total] = 0;
    run_frozen[run_total] = freeze_effective;
    run_unchecked[run_total] = 0;
    run_words[run_total] = 0;
    run_total++;
    // Two synchronizer edges, then the start edge holds in the cycle after the second, and the
    // slot rule with it. The prediction counts a pop at the edge that captures it, one later.
    armed_from = first_edge_after($time) + 2;
    start_armed = 1;
    if (!sweep_short[index])
      sweep_end_sample = 8 * complete_frames[sweep_point_base[index] + sweep_points[index] - 1] + 7;
    #200_000;
    sweep_start = 0;
  endtask

  // A sweep on idle frames, which make no crossing. It ends short at the next start, or when
  // ACQ_EN is cleared, and sends a short trailer with its number.
  task automatic start_idle_sweep();
    @(posedge adc_clk);
    #1_000;
    sweep_start = 1;
    sweeps_started++;
    run_sweep[run_total] = 0;
    run_number[run_total] = sweeps_started;
    run_cut[run_total] = 1;
    run_lost[run_total] = 0;
    run_done[run_total] = 0;
    run_frozen[run_total] = freeze_effective;
    run_unchecked[run_total] = 0;
    run_words[run_total] = 0;
    run_total++;
    #200_000;
    sweep_start = 0;
    #1_300_000;
  endtask

  // a sweep_start edge that the chip must ignore or refuse, away from any frame boundary
  task automatic pulse_sweep_start();
    @(posedge adc_clk);
    #1_000;
    sweep_start = 1;
    #200_000;
    sweep_start = 0;
  endtask

  // east port monitor
  int          monitor_run = 0;
  int          trailer_count = 0;
  logic [13:0] trailer_seen [12];
  longint      previous_east_edge = 0;
  int          latency_min = 1 << 30;
  int          latency_max = -1;
  int          latency_words = 0;
  bit          monitor_on = 0;
  longint      frame_cycles_sum = 0;
  longint      frame_span_sum = 0;
  longint      distance_cycles_max = 0;

  function automatic int completing_sample(input int index, input int word);
    int frame;
    frame = complete_frames[sweep_point_base[index] + word / 5];
    return 8 * frame + (word % 5 == 0 ? 3 : 3 + word % 5);
  endfunction

  task automatic check_stream_word(input logic [13:0] value, input longint cycle);
    int index;
    int word;
    int sample;
    int latency;
    logic [13:0] expected;
    words_monitored++;
    if (monitor_run >= run_total) begin
      report_error($sformatf("stream word 0x%04x with no sweep started", value));
      return;
    end
    index = run_sweep[monitor_run];
    word = run_words[monitor_run];
    if (word == 0 && predicted_start.size() > 0) begin
      if (predicted_start[0] != sweep_frame0[index])
        report_error($sformatf("the bench placed sweep_start for frame %0d, predicted start is frame %0d",
                               sweep_frame0[index], predicted_start[0]));
      void'(predicted_start.pop_front());
    end
    if (run_unchecked[monitor_run]) begin
      run_words[monitor_run]++;
      return;
    end
    if (word >= 5 * sweep_points[index]) begin
      report_error($sformatf("sweep %0d: stream word %0d (0x%04x) beyond the %0d expected",
                             run_number[monitor_run], word, value, 5 * sweep_points[index]));
      run_words[monitor_run]++;
      return;
    end
    expected = stream_words[sweep_stream_base[index] + word][13:0];
    if (value !== expected)
      report_error($sformatf("sweep %0d point %0d word %0d is 0x%04x, expected 0x%04x",
                             run_number[monitor_run], word / 5, word % 5, value, expected));

    sample = completing_sample(index, word);
    if (pop_edge[sample] < 0) begin
      report_error($sformatf("sweep %0d point %0d word %0d: completing sample %0d was not popped in the prediction",
                             run_number[monitor_run], word / 5, word % 5, sample));
    end
    else begin
      latency = int'(cycle - 2 - pop_edge[sample]);
      latency_words++;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != LATENCY) begin
        report_error($sformatf("sweep %0d point %0d word %0d: latency %0d cycles, expected %0d",
                               run_number[monitor_run], word / 5, word % 5, latency, LATENCY));
      end
    end

    if (word == 4)
      run_first_point_edge[monitor_run] = cycle;
    run_last_word_edge[monitor_run] = cycle;
    run_words[monitor_run]++;
  endtask

  task automatic check_trailer(input longint cycle);
    int index;
    int processed;
    int points;
    logic [13:0] expected [12];
    if (monitor_run >= run_total) begin
      report_error("trailer with no sweep started");
      return;
    end
    index = run_sweep[monitor_run];
    processed = sweep_processed[index];
    points = run_words[monitor_run] / 5;
    if (run_open[monitor_run])
      run_cut[monitor_run] = trailer_seen[1][1];

    if (run_cut[monitor_run]) begin
      foreach (expected[i])
        expected[i] = 0;
      expected[0] = TRAILER_HEADER;
      expected[1] = 14'h0002;
      if (run_words[monitor_run] % 5 != 0)
        report_error($sformatf("sweep %0d ended short inside a point (%0d words)",
                               run_number[monitor_run], run_words[monitor_run]));
    end
    else begin
      foreach (expected[i])
        expected[i] = trailer_words[12 * index + i][13:0];
      if (run_words[monitor_run] != 5 * sweep_points[index])
        report_error($sformatf("sweep %0d: %0d stream words before the trailer, expected %0d",
                               run_number[monitor_run], run_words[monitor_run], 5 * sweep_points[index]));
    end
    expected[1][13:4] = 10'(run_number[monitor_run]);

    for (int i = 0; i < 12; i++)
      if (trailer_seen[i] !== expected[i])
        report_error($sformatf("sweep %0d trailer word %0d is 0x%04x, expected 0x%04x",
                               run_number[monitor_run], i, trailer_seen[i], expected[i]));

    if (!run_cut[monitor_run] && !sweep_short[index]) begin
      frame_cycles_sum += run_last_word_edge[monitor_run] - run_first_point_edge[monitor_run];
      frame_span_sum += complete_frames[sweep_point_base[index] + POINTS - 1] - complete_frames[sweep_point_base[index]];
      if (cycle - run_last_word_edge[monitor_run] > distance_cycles_max)
        distance_cycles_max = cycle - run_last_word_edge[monitor_run];
      if (!run_frozen[monitor_run]) begin
        spec_sweep_expected = run_number[monitor_run];
        spec_source = processed;
      end
    end
    $display("sweep %0d: %0d points and trailer at %0d ns", run_number[monitor_run], points, $time / 1000);
    run_trailer_edge[monitor_run] = cycle;
    run_done[monitor_run] = 1;
    monitor_run++;
  endtask

  always @(posedge east_clk) begin
    longint cycle;
    cycle = now_edge();
    if (monitor_on) begin
      if (previous_east_edge != 0 && cycle != previous_east_edge + 2)
        report_error($sformatf("east_clk period of %0d core cycles", cycle - previous_east_edge));
      if (!east_valid) begin
        if (east_data !== 14'h0000)
          report_error($sformatf("east_data 0x%04x between words", east_data));
        if (trailer_count > 0)
          report_error($sformatf("gap after trailer word %0d", trailer_count - 1));
        trailer_count = 0;
      end
      else if (trailer_count > 0 || east_data === TRAILER_HEADER) begin
        trailer_seen[trailer_count] = east_data;
        trailer_count++;
        if (trailer_count == 12) begin
          check_trailer(cycle);
          trailer_count = 0;
        end
      end
      else begin
        check_stream_word(east_data, cycle);
      end
    end
    previous_east_edge = cycle;
  end

  // The chip's constraints launch each east word on the falling core edge a
  // quarter of the forwarded period after east_clk rises, never on the other
  // falling edge, so the outputs may change only while east_clk is high and
  // clk_core low.
  always @(east_data or east_valid) begin
    if (monitor_on && rst_n === 1'b1 && test_mode === 1'b0 && !(east_clk === 1'b1 && clk_core === 1'b0))
      report_error($sformatf("east outputs changed with east_clk %b and clk_core %b", east_clk, clk_core));
  end

  // a sweep_start edge while the trailer of a run leaves
  int start_in_trailer = -1;

  initial begin
    forever begin
      wait (start_in_trailer >= 0 && trailer_count > 0 && monitor_run == start_in_trailer);
      start_in_trailer = -1;
      #1_001;
      sweep_start = 1;
      #200_000;
      sweep_start = 0;
    end
  end

  // core edges that launched the latest irq changes
  longint irq_rise_edge = -1;
  longint irq_fall_edge = -1;
  int     irq_rises = 0;

  always @(posedge irq) begin
    irq_rise_edge = now_edge();
    irq_rises++;
  end

  always @(negedge irq)
    irq_fall_edge = now_edge();

  // bist_fail is high only together with bist_done
  always @(negedge clk_core) begin
    if (monitor_on && rst_n === 1'b1 && bist_fail === 1'b1 && bist_done !== 1'b1)
      report_error("bist_fail high with bist_done low");
  end

  // the monitor drops a sweep that a chip reset cut off
  task automatic abandon_running_sweeps();
    while (monitor_run < run_total) begin
      run_lost[monitor_run] = 1;
      run_done[monitor_run] = 1;
      $display("sweep %0d: %0d words before the reset", run_number[monitor_run], run_words[monitor_run]);
      monitor_run++;
    end
    trailer_count = 0;
    previous_east_edge = 0;
    predicted_start.delete();
  endtask

  // SPI host, mode 0
  longint spi_half_ps = 25_000;
  longint spi_phase_ps = 1_001;
  longint spi_gap_ps = 50_000;
  longint spi_cs_rise_ps = 50_000;
  longint spi_last_rise_ps = 0;
  longint spi_frame_end_ps = 0;
  bit     spi_busy = 0;
  // a read's dummy and data bits on spi_mosi (0 beyond the queue), and the time from spi_cs_n
  // falling to the first rising edge (half a period when 0)
  bit     spi_read_fill [$];
  longint spi_lead_ps = 0;

  // One process drives every frame, so that the frame code is built once. A request gives the
  // frame; stop_after cuts it after that many rising edges, and cs_rise_ps places the chip select
  // rise after the last rising edge (even, so that it stays off the core edges).
  bit          request_pending = 0;
  bit          request_read;
  int          request_address;
  logic [31:0] request_words [$];
  int          request_count;
  int          request_stop;
  longint      request_cs_rise;
  logic [31:0] reply_words [$];

  task automatic spi_frame(input bit read, input int address, input logic [31:0] write_words [$],
                           input int read_count, output logic [31:0] read_words [$],
                           input int stop_after, input longint cs_rise_ps);
    while (spi_busy)
      @(spi_busy);
    spi_busy = 1;
    request_read = read;
    request_address = address;
    request_words = write_words;
    request_count = read_count;
    request_stop = stop_after;
    request_cs_rise = cs_rise_ps;
    request_pending = 1;
    wait (!request_pending);
    read_words = reply_words;
    spi_busy = 0;
  endtask

  initial begin
    bit     bits [$];
    int     total;
    longint start;
    longint offset;
    logic [31:0] word;
    forever begin
      wait (request_pending);
      bits.delete();
      bits.push_back(request_read);
      for (int i = 14; i >= 0; i--)
        bits.push_back(request_address[i]);
      if (request_read) begin
        for (int i = 0; i < 8 + 32 * request_count; i++)
          bits.push_back(i < spi_read_fill.size() ? spi_read_fill[i] : 1'b0);
      end
      else begin
        foreach (request_words[w])
          for (int i = 31; i >= 0; i--)
            bits.push_back(request_words[w][i]);
      end
      total = bits.size();
      if (request_stop >= 0 && request_stop < total)
        total = request_stop;

      // chip select falls on the chosen phase of the core clock
      start = $time;
      if (start < spi_frame_end_ps + spi_gap_ps)
        start = spi_frame_end_ps + spi_gap_ps;
      offset = (start - CORE_START_PS) % core_period_ps;
      start += (spi_phase_ps - offset + core_period_ps) % core_period_ps;
      #(start - $time);

      if (spi_miso !== 1'b0)
        report_error("spi_miso not low before the frame");
      reply_words.delete();
      word = 0;
      spi_cs_n = 0;
      for (int i = 0; i < total; i++) begin
        spi_mosi = bits[i];
        #(i == 0 && spi_lead_ps > 0 ? spi_lead_ps : spi_half_ps);
        if (request_read && i >= 24) begin
          word = {word[30:0], spi_miso};
          if ((i - 24) % 32 == 31)
            reply_words.push_back(word);
        end
        else if (spi_miso !== 1'b0)
          report_error($sformatf("spi_miso high at bit %0d, outside the data field", i));
        spi_sclk = 1;
        spi_last_rise_ps = $time;
        if (i + 1 < total) begin
          #(spi_half_ps);
          spi_sclk = 0;
        end
      end

      if (total == 0) begin
        #(request_cs_rise);
        spi_cs_n = 1;
      end
      else if (request_cs_rise < spi_half_ps) begin
        #(request_cs_rise);
        spi_cs_n = 1;
        #(spi_half_ps - request_cs_rise);
        spi_sclk = 0;
      end
      else begin
        #(spi_half_ps);
        spi_sclk = 0;
        #(request_cs_rise - spi_half_ps);
        spi_cs_n = 1;
      end
      spi_mosi = 0;
      spi_frame_end_ps = $time;
      request_pending = 0;
    end
  end

  task automatic reg_write(input int address, input logic [31:0] value);
    logic [31:0] words [$];
    logic [31:0] none [$];
    words.push_back(value);
    spi_frame(0, address, words, 0, none, -1, spi_cs_rise_ps);
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    logic [31:0] none [$];
    logic [31:0] words [$];
    spi_frame(1, address, none, 1, words, -1, spi_cs_rise_ps);
    value = words[0];
  endtask

  task automatic burst_read(input int address, input int count, output logic [31:0] words [$]);
    logic [31:0] none [$];
    spi_frame(1, address, none, count, words, -1, spi_cs_rise_ps);
  endtask

  task automatic expect_reg(input int address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("register 0x%02x is 0x%08x, expected 0x%08x under mask 0x%08x",
                             address, value, expected, mask));
  endtask

  task automatic expect_state(input int state);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[1:0] != 2'(state))
      report_error($sformatf("STATUS state %0d, expected %0d", value[1:0], state));
  endtask

  task automatic wait_state(input int state, input int limit_cycles);
    logic [31:0] value;
    longint give_up;
    give_up = $time + limit_cycles * core_period_ps;
    do begin
      reg_read(REG_STATUS, value);
    end while (value[1:0] != 2'(state) && $time < give_up);
    if (value[1:0] != 2'(state))
      report_error($sformatf("STATUS state %0d, waited for %0d", value[1:0], state));
  endtask

  // reset and set-up
  task automatic assert_reset();
    monitor_on = 0;
    #1;
    if ($time % 2 == 0)
      #1;
    rst_n = 0;
    // every domain enters reset at once, ahead of its next clock edge
    #2;
    if (east_clk !== 1'b0 || east_valid !== 1'b0 || east_data !== 14'h0000 || irq !== 1'b0)
      report_error($sformatf("core outputs not reset at once: east_clk %b, east_valid %b, east_data 0x%04x, irq %b",
                             east_clk, east_valid, east_data, irq));
    hold_adc_domain();
    predict_sweep = 0;
    start_armed = 0;
    sweep_end_sample = -1;
    abandon_running_sweeps();
    sweeps_started = 0;
    freeze_effective = 0;
    span_bad_pending = 0;
    spec_sweep_expected = 0;
    spec_source = -1;
  endtask

  // the core leaves reset two edges after the release, the ADC domain two ADC edges after it
  task automatic release_reset();
    #1;
    if ($time % 2 == 0)
      #1;
    if (east_clk !== 1'b0 || east_valid !== 1'b0 || east_data !== 14'h0000)
      report_error($sformatf("east port not quiet in reset: east_clk %b, east_valid %b, east_data 0x%04x",
                             east_clk, east_valid, east_data));
    rst_n = 1;
    pop_enable_from = first_edge_after($time) + 2;
    release_adc_domain(0);
    repeat (4) @(posedge clk_core);
    #1;
    monitor_on = 1;
  endtask

  task automatic chip_reset(input int low_cycles);
    assert_reset();
    repeat (low_cycles) @(posedge clk_core);
    release_reset();
  endtask

  task automatic configure_case(input int index);
    for (int s = 0; s < case_settings_total[index]; s++) begin
      reg_write(case_settings_address[index][s], case_settings_data[index][s]);
      if (case_settings_address[index][s] == REG_CTRL) begin
        freeze_effective = case_settings_data[index][s][1];
      end
    end
  endtask

  task automatic check_results(input int run);
    int index;
    int processed;
    logic [31:0] words [$];
    logic [31:0] value;
    index = run_sweep[run];
    processed = sweep_processed[index];
    if (processed < 0 || run_cut[run] || run_lost[run])
      return;
    burst_read(REG_SPAN, 5, words);
    check_equal($sformatf("sweep %0d SPAN", run_number[run]), words[0], result_words[5 * processed]);
    for (int c = 0; c < 4; c++)
      check_equal($sformatf("sweep %0d DIST%0d", run_number[run], c), words[1 + c], result_words[5 * processed + 1 + c]);
    reg_read(REG_STATUS, value);
    if (value[7] !== result_words[5 * processed + 1][31])
      report_error($sformatf("STATUS.DIST_VALID %0d after sweep %0d", value[7], run_number[run]));
    if (value[4] !== freeze_effective)
      report_error($sformatf("STATUS.FROZEN %0d after sweep %0d, expected %0d", value[4], run_number[run], freeze_effective));
    expect_reg(REG_SWEEP_COUNT, sweeps_started, 32'hFFFF);
    expect_reg(REG_SPEC_SWEEP, spec_sweep_expected, 32'hFFFF);
    reg_read(REG_EVENTS, value);
    if (!value[0])
      report_error($sformatf("EVENTS.SWEEP_DONE clear after sweep %0d", run_number[run]));
    if (value[7] !== (result_words[5 * processed][31] | span_bad_pending))
      report_error($sformatf("EVENTS.SPAN_BAD %0d after sweep %0d, whose span is %s", value[7], run_number[run],
                             result_words[5 * processed][31] ? "bad" : span_bad_pending ? "good, with SPAN_BAD pending" : "good"));
    if (value & (EVENT_FIFO_OVERFLOW | EVENT_GRID_ERROR))
      report_error($sformatf("EVENTS 0x%02x after sweep %0d", value, run_number[run]));
    if (result_words[5 * processed][31])
      span_bad_pending = 1;
    reg_write(REG_EVENTS, EVENT_SWEEP_DONE);
  endtask

  task automatic wait_run(input int run);
    while (!(run < run_total && run_done[run]))
      @(monitor_run or run_total);
  endtask

  task automatic check_spectrum(input int processed, input int first, input int count, input logic [31:0] words [$],
                                input int buffer, input string what);
    logic [31:0] expected;
    int mismatches;
    mismatches = 0;
    if (words.size() != count)
      report_error($sformatf("%s: %0d words read, expected %0d", what, words.size(), count));
    foreach (words[i]) begin
      expected = buffer == 0 ? spec0_words[512 * processed + first + i] : spec1_words[512 * processed + first + i];
      if (words[i] !== expected) begin
        mismatches++;
        if (mismatches <= 5)
          report_error($sformatf("%s: u_spec%0d word %0d is 0x%08x, expected 0x%08x",
                                 what, buffer, first + i, words[i], expected));
      end
    end
    if (mismatches > 5)
      report_error($sformatf("%s: %0d spectrum words differ", what, mismatches));
  endtask

  task automatic print_stream_figures();
    if (latency_words > 0) begin
      $display("latency over %0d words: %0d to %0d cycles, peak FIFO level %0d", latency_words,
               latency_min, latency_max, fifo_peak);
      if (latency_min == latency_max)
        $display("FIGURE resample_latency_cycles %0d", latency_min);
    end
  endtask

  // runs
  task automatic begin_run();
    chip_reset(10);
    measure_slot_parity();
    align_adc_phase();
    expect_reg(REG_ID, CHIP_ID, '1);
  endtask

  task automatic start_case_sweeps(input int index);
    fork
      begin
        for (int s = 0; s < case_sweep_total[index]; s++)
          start_sweep(case_sweep_first[index] + s);
      end
    join_none
  endtask

  task automatic print_frame_figures();
    if (frame_span_sum > 0) begin
      $display("FIGURE frame_cycles %0.3f", real'(frame_cycles_sum) / real'(frame_span_sum));
      $display("FIGURE distance_cycles %0d", distance_cycles_max);
    end
  endtask

  // two sweeps back to back at the fastest rate, then the frozen spectrum
  task automatic run_workload();
    int first_run;
    logic [31:0] words [$];
    watchdog_ns = 2_000_000;
    load_case("workload");
    begin_run();
    configure_case(0);
    $display("FIGURE power_from_ns %0d", $time / 1000);
    play_case(0);
    first_run = run_total;
    start_case_sweeps(0);
    for (int r = 0; r < case_sweep_total[0]; r++) begin
      wait_run(first_run + r);
      check_results(first_run + r);
    end
    $display("FIGURE power_to_ns %0d", $time / 1000);
    print_frame_figures();

    // the bins around the peaks of the four channels
    reg_write(REG_CTRL, CTRL_ACQ_EN | CTRL_FREEZE);
    freeze_effective = 1;
    expect_reg(REG_STATUS, STATUS_FROZEN, STATUS_FROZEN | 32'h3);
    burst_read(SPEC0_BASE + 40, 88, words);
    check_spectrum(spec_source, 40, 88, words, 0, "frozen spectrum");
    burst_read(SPEC1_BASE + 205, 100, words);
    check_spectrum(spec_source, 205, 100, words, 1, "frozen spectrum");
    expect_reg(REG_SPEC_SWEEP, spec_sweep_expected, 32'hFFFF);

    // register and spectrum reads back to back, with the shortest chip select gap
    spi_gap_ps = spi_half_ps;
    for (int i = 0; i < 16; i++) begin
      int bin;
      logic [31:0] value;
      bin = (i * 97 + 5) % 512;
      reg_read(i % 2 == 0 ? SPEC0_BASE + bin : SPEC1_BASE + bin, value);
      check_equal($sformatf("spectrum bin %0d of u_spec%0d", bin, i % 2), value,
                  i % 2 == 0 ? spec0_words[512 * spec_source + bin] : spec1_words[512 * spec_source + bin]);
      reg_read(REG_SPAN + i % 5, value);
      check_equal("result register between spectrum reads", value, result_words[5 * spec_source + i % 5]);
    end
    burst_read(SPEC1_BASE + 500, 12, words);
    check_spectrum(spec_source, 500, 12, words, 1, "burst to the end of u_spec1");
    spi_gap_ps = 50_000;
  endtask

  // memory BIST
  task automatic run_bist_once(output longint cycles);
    longint start_ps;
    longint give_up;
    reg_write(REG_CTRL, CTRL_BIST_START);
    start_ps = spi_last_rise_ps;
    #100_000;
    if (bist_done !== 1'b0)
      report_error("bist_done still high after the start");
    expect_state(STATE_BIST);
    give_up = $time + 40_000 * core_period_ps;
    while (bist_done !== 1'b1 && $time < give_up)
      @(posedge clk_core);
    if (bist_done !== 1'b1) begin
      report_error("bist_done not raised within 40,000 cycles");
      cycles = 0;
    end
    else
      cycles = ($time - start_ps + core_half_ps) / core_period_ps;
    $display("BIST run of %0d cycles, bist_fail %b", cycles, bist_fail);
  endtask

  task automatic check_bist_registers(input logic [7:0] failed, input logic [31:0] addresses [8]);
    logic [31:0] words [$];
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[1:0] != STATE_IDLE || !value[5] || value[6] != (failed != 0))
      report_error($sformatf("STATUS 0x%08x after BIST", value));
    burst_read(REG_BIST_FAIL, 9, words);
    check_equal("BIST_FAIL", words[0], {24'h0, failed});
    for (int m = 0; m < 8; m++)
      check_equal($sformatf("BIST_ADDR%0d", m), words[1 + m], addresses[m]);
    if (bist_fail !== (failed != 0))
      report_error($sformatf("bist_fail pin %b, expected %b", bist_fail, failed != 0));
    if (bist_done !== 1'b1)
      report_error("bist_done low after the run");
  endtask

  task automatic expect_spectrum_cleared();
    logic [31:0] words [$];
    int spots [4];
    spots = '{SPEC0_BASE, SPEC0_BASE + 504, SPEC1_BASE, SPEC1_BASE + 504};
    foreach (spots[i]) begin
      burst_read(spots[i], 8, words);
      foreach (words[w])
        if (words[w] !== 32'h0)
          report_error($sformatf("spectrum word 0x%04x is 0x%08x after BIST", spots[i] + w, words[w]));
    end
  endtask

  task automatic run_bist();
    longint cycles;
    longint again;
    logic [31:0] clean [8];
    watchdog_ns = 1_000_000;
    foreach (clean[m])
      clean[m] = 0;
    begin_run();
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      report_error("BIST pins high after reset");
    expect_reg(REG_STATUS, 0, '1);

    run_bist_once(cycles);
    check_bist_registers(8'h00, clean);
    expect_reg(REG_EVENTS, EVENT_BIST_END, '1);
    if (irq !== 1'b1)
      report_error("irq low with BIST_END pending");
    expect_reg(REG_CTRL, 0, '1);
    expect_spectrum_cleared();
    reg_write(REG_EVENTS, EVENTS_ALL);
    expect_reg(REG_EVENTS, 0, '1);
    if (irq !== 1'b0)
      report_error("irq high with no event pending");

    // a second run lowers bist_done at its start
    run_bist_once(again);
    check_bist_registers(8'h00, clean);
    if (again != cycles)
      report_error($sformatf("second BIST run took %0d cycles, the first %0d", again, cycles));
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles > 20_000)
      report_error($sformatf("BIST run of %0d cycles exceeds 20,000", cycles));
  endtask

  // BIST with stuck cells from +fault=<instance>:<address>:<bit>:<value>[:A|:B], one a macro,
  // several separated by commas
  task automatic run_bist_fault();
    string spec;
    string specs [$];
    string fields [$];
    string names [8];
    int start;
    int macro;
    int address;
    int port;
    logic [7:0] failed;
    longint cycles;
    logic [31:0] expected [8];
    watchdog_ns = 1_000_000;
    names = '{"u_rec0", "u_rec1", "u_rec2", "u_rec3", "u_wb0", "u_wb1", "u_spec0", "u_spec1"};
    if (!$value$plusargs("fault=%s", spec)) begin
      report_error("bist_fault needs +fault=<instance>:<address>:<bit>:<value>");
      return;
    end
    start = 0;
    for (int i = 0; i <= spec.len(); i++) begin
      if (i == spec.len() || spec[i] == ",") begin
        specs.push_back(spec.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (expected[m])
      expected[m] = 0;
    failed = 0;
    foreach (specs[s]) begin
      fields.delete();
      start = 0;
      for (int i = 0; i <= specs[s].len(); i++) begin
        if (i == specs[s].len() || specs[s][i] == ":") begin
          fields.push_back(specs[s].substr(start, i - 1));
          start = i + 1;
        end
      end
      macro = -1;
      foreach (names[m])
        if (fields[0] == names[m])
          macro = m;
      if (macro < 0 || fields.size() < 4 || failed[macro]) begin
        report_error({"cannot read +fault=", spec});
        return;
      end
      address = fields[1].atoi();
      port = fields.size() > 4 && fields[4] == "B" ? 1 : 0;
      expected[macro] = 32'h8000_0000 | (port << 9) | address;
      failed[macro] = 1;
    end

    begin_run();
    run_bist_once(cycles);
    check_bist_registers(failed, expected);
    expect_reg(REG_EVENTS, EVENT_BIST_END, '1);

    // a second run lowers bist_fail with bist_done at its start, and finds the same cell
    reg_write(REG_EVENTS, EVENT_BIST_END);
    run_bist_once(cycles);
    check_bist_registers(failed, expected);
    $display("FIGURE bist_cycles %0d", cycles);
  endtask

  // ADC clock off by ppm over the 2 ms sweep, then two sweeps at the fastest rate
  task automatic run_ppm(input real ppm);
    watchdog_ns = 3_000_000;
    adc_ppm = ppm;
    load_case("long_sweep");
    if (ppm > 0.0)
      load_case("smoke");
    begin_run();
    for (int c = 0; c < case_total; c++) begin
      int first_run;
      configure_case(c);
      play_case(c);
      first_run = run_total;
      start_case_sweeps(c);

      // The ADC clock at 36% of its rate leaves the FIFO empty for one or two slots after
      // each word, so a point's words are popped far apart and still leave 32 cycles later.
      if (ppm < 0.0 && c == 0) begin
        while (run_words[first_run] < 2000)
          @(words_monitored);
        set_adc_ppm(-640_000.0);
        repeat (400) @(posedge adc_clk);
        set_adc_ppm(ppm);
      end

      for (int r = 0; r < case_sweep_total[c]; r++) begin
        wait_run(first_run + r);
        check_results(first_run + r);
      end
    end
    expect_reg(REG_EVENTS, 0, EVENT_FIFO_OVERFLOW);
    $display("peak predicted FIFO level %0d", fifo_peak);
  endtask

  // reset values seen at the register port
  task automatic expect_reset_values();
    logic [31:0] words [$];
    logic [31:0] expected [32];
    foreach (expected[i])
      expected[i] = 0;
    expected[REG_ID] = CHIP_ID;
    expected[REG_IRQ_EN] = IRQ_EN_RESET;
    expected[REG_GRID_STEP] = 32'h4000;
    expected[REG_GAS_WIN0] = 32'h00C8_0064;
    expected[REG_GAS_WIN1] = 32'h00C8_0258;
    expected[REG_PEAK_WIN] = 32'h01F4_0004;
    expected[REG_SCALE] = 32'h1000;
    burst_read(REG_ID, 32, words);
    foreach (expected[i])
      check_equal($sformatf("register 0x%02x after reset", i), words[i], expected[i]);
    if (irq !== 1'b0)
      report_error("irq high after reset");
  endtask

  // a write timed so that its last bit lands at a given time
  task automatic timed_write(input int address, input logic [31:0] value, input longint last_rise);
    longint start;
    longint saved_phase;
    start = last_rise - (2 * 48 - 1) * spi_half_ps;
    if (start % 2 == 0)
      start--;
    saved_phase = spi_phase_ps;
    spi_phase_ps = (start - CORE_START_PS) % core_period_ps;
    if ($time >= start)
      report_error("timed write placed in the past");
    #(start - $time - 1);
    reg_write(address, value);
    spi_phase_ps = saved_phase;
  endtask

  // In test mode the resets come straight from rst_n, so the divider runs from the first core
  // edge after the release and stops as soon as rst_n falls.
  task automatic check_test_mode_reset();
    assert_reset();
    repeat (2) @(posedge clk_core);
    test_mode = 1;
    @(negedge clk_core);
    #1;
    if (east_clk !== 1'b0)
      report_error("east_clk high in test mode with rst_n low");
    rst_n = 1;
    for (int i = 0; i < 8; i++) begin
      @(posedge clk_core);
      #1;
      if (east_clk !== 1'(i % 2 == 0))
        report_error($sformatf("east_clk %b after core edge %0d of test mode, expected %b",
                               east_clk, i + 1, i % 2 == 0));
    end
    #(core_half_ps);
    assert_reset();
    #1_000;
    if (east_clk !== 1'b0 || east_valid !== 1'b0)
      report_error("east port running in test mode with rst_n low");

    // back to functional operation
    test_mode = 0;
    repeat (3) @(posedge clk_core);
    release_reset();
    expect_reg(REG_ID, CHIP_ID, '1);
  endtask

  // a burst write shifted in on clk_core, one bit a rising edge from the edge after a release
  task automatic test_mode_write(input int address, input logic [31:0] words [$]);
    bit bits [$];
    bits.push_back(0);
    for (int i = 14; i >= 0; i--)
      bits.push_back(address[i]);
    foreach (words[w])
      for (int i = 31; i >= 0; i--)
        bits.push_back(words[w][i]);
    foreach (bits[i]) begin
      spi_mosi = bits[i];
      @(posedge clk_core);
      @(negedge clk_core);
      #1;
    end
    spi_mosi = 0;
  endtask

  // In test mode the SPI and ADC domains run on clk_core, and their resets follow rst_n. A frame
  // shifted in on clk_core writes the registers, and a FIFO that overflows in an idle sweep leaves
  // no event behind a reset. The tester changes rst_n only while clk_core is low, so each reset
  // lies inside one low phase, in one trial after a rise of east_clk and in the other after a fall.
  task automatic check_test_mode_domains();
    logic [31:0] burst [$];
    int late;
    burst = '{CTRL_ACQ_EN | CTRL_BIST_START, 0, EVENT_BIST_REFUSED, IRQ_EN_RESET, 32'h4000,
              32'h00C8_0064, 32'h00C8_0258, 32'h01F4_0004, 32'h1000};
    play_idle();
    @(negedge clk_core);
    assert_reset();
    repeat (2) @(posedge clk_core);
    test_mode = 1;
    for (int trial = 0; trial < 2; trial++) begin
      @(negedge clk_core);
      #1;
      rst_n = 0;
      #(core_half_ps / 2);
      rst_n = 1;

      // BIST start with ACQ_EN set, refused, then BIST_REFUSED cleared; words 0 and 2 end at edges 48 and 112
      fork
        test_mode_write(REG_CTRL, burst);
        begin
          repeat (48) @(negedge clk_core);
          if (irq !== 1'b0)
            report_error("irq high in test mode before the refused BIST start was written");
          repeat (16) @(negedge clk_core);
          if (irq !== 1'b1)
            report_error("irq low after a BIST start with ACQ_EN set, written on clk_core in test mode");
          repeat (64) @(negedge clk_core);
          if (irq !== 1'b0)
            report_error("irq high after BIST_REFUSED was cleared in test mode");
        end
      join

      // an idle sweep pops on slots only, so the FIFO overflows
      #1_000;
      sweep_start = 1;
      repeat (8) @(posedge clk_core);
      sweep_start = 0;
      repeat (200) @(posedge clk_core);
      if (irq !== 1'b1)
        report_error("irq low after an idle sweep in test mode, whose FIFO must overflow");

      do begin
        @(posedge clk_core);
        #1;
      end while (east_clk !== 1'(trial == 0));
      @(negedge clk_core);
      #1;
      rst_n = 0;
      #(core_half_ps / 2);
      rst_n = 1;
      late = 0;
      repeat (40) begin
        @(negedge clk_core);
        if (irq !== 1'b0)
          late++;
      end
      if (late > 0)
        report_error($sformatf("irq high for %0d of 40 cycles after a reset in test mode that met a FIFO overflow, east_clk %0d",
                               late, trial == 0));
    end

    // back to functional operation
    @(negedge clk_core);
    assert_reset();
    test_mode = 0;
    repeat (3) @(posedge clk_core);
    release_reset();
    expect_reg(REG_ID, CHIP_ID, '1);
    expect_reg(REG_EVENTS, 0, '1);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] words [$];
    logic [31:0] none [$];
    logic [31:0] one [$];
    logic [31:0] data [$];
    int run;
    int frame;
    int position;
    longint release_rise;
    watchdog_ns = 3_000_000;
    load_case("smoke");
    load_case("smoke");
    load_case("smoke");
    begin_run();

    // rst_n in the middle of a sweep, with a read in flight
    configure_case(0);
    play_case(0);
    run = run_total;
    start_sweep(case_sweep_first[0]);
    while (run_words[run] < 2500)
      @(words_monitored);
    fork
      burst_read(SPEC0_BASE, 8, words);
    join_none
    #5_000_000;
    assert_reset();
    wait (!spi_busy);
    repeat (3) @(posedge clk_core);
    release_reset();

    // first frame in the first cycles after the reset
    expect_reg(REG_ID, CHIP_ID, '1);
    expect_reset_values();
    if (sweeps_started != 0 || monitor_run != run_total)
      report_error("sweep bookkeeping not cleared by the reset");

    // a frame that begins in reset is ignored, the next one works
    assert_reset();
    #100_000;
    fork
      begin
        #400_000;
        release_reset();
      end
    join_none
    one.delete();
    one.push_back(32'h15);
    spi_frame(0, REG_IRQ_EN, one, 0, none, -1, spi_cs_rise_ps);
    expect_reg(REG_IRQ_EN, IRQ_EN_RESET, '1);
    expect_reg(REG_ID, CHIP_ID, '1);

    // rst_n inside the first word of a burst write: the port ignores the rest of the frame
    data.delete();
    data.push_back(32'h0000_1111);
    data.push_back(32'h0123_0045);
    data.push_back(32'h0123_0067);
    fork
      spi_frame(0, REG_GRID_STEP, data, 0, none, -1, spi_cs_rise_ps);
      begin
        repeat (16 + 20) @(posedge spi_sclk);
        chip_reset(10);
      end
    join
    burst_read(REG_GRID_STEP, 3, words);
    check_equal("GRID_STEP after a write cut by rst_n", words[0], 32'h4000);
    check_equal("GAS_WIN0 after a write cut by rst_n", words[1], 32'h00C8_0064);
    check_equal("GAS_WIN1 after a write cut by rst_n", words[2], 32'h00C8_0258);

    // rst_n inside the second word of a burst read: spi_miso stays low until spi_cs_n rises
    fork
      burst_read(REG_IRQ_EN, 5, words);
      begin
        repeat (24 + 32 + 16) @(posedge spi_sclk);
        chip_reset(10);
      end
    join
    check_equal("IRQ_EN read before rst_n", words[0], IRQ_EN_RESET);
    for (int i = 2; i < 5; i++)
      check_equal($sformatf("word %0d of a read cut by rst_n", i), words[i], 0);
    expect_reg(REG_IRQ_EN, IRQ_EN_RESET, '1);
    measure_slot_parity();
    align_adc_phase();

    // ADC_RESET during acquisition ends the sweep short and starts nothing
    configure_case(1);
    play_case(1);
    run = run_total;
    start_sweep(case_sweep_first[1]);
    while (run_words[run] < 2000)
      @(words_monitored);
    reg_write(REG_CTRL, CTRL_ACQ_EN | CTRL_ADC_RESET);
    hold_adc_domain();
    run_cut[run] = 1;
    predict_sweep = 0;
    sweep_end_sample = -1;
    wait_run(run);
    reg_read(REG_EVENTS, value);
    if ((value & (EVENT_SHORT_SWEEP | EVENT_SWEEP_DONE)) != EVENT_SHORT_SWEEP)
      report_error($sformatf("EVENTS 0x%02x after ADC_RESET, expected SHORT_SWEEP alone", value));
    burst_read(REG_SPAN, 5, words);
    foreach (words[i])
      check_equal($sformatf("result register 0x%02x after a short sweep", REG_SPAN + i), words[i], 0);
    reg_write(REG_EVENTS, EVENTS_ALL);
    expect_state(STATE_IDLE);
    pulse_sweep_start();
    #2_000_000;
    expect_reg(REG_SWEEP_COUNT, sweeps_started, 32'hFFFF);
    expect_state(STATE_IDLE);

    // release ADC_RESET a frame before the next sweep's first frame, whose words are then
    // the first to enter the FIFO
    position = ((adc_position + 400) / 8) * 8;
    frame = sweep_frame0[case_sweep_first[2]];
    jump_position = position;
    jump_target = 8 * case_frame_base[2];
    release_rise = presentation_time(position + 8 * (frame - case_frame_base[2]) - 7);
    timed_write(REG_CTRL, CTRL_ACQ_EN, release_rise);
    release_adc_domain(2);
    run = run_total;
    start_sweep(case_sweep_first[2]);

    // a frame cut by spi_cs_n mid-word is dropped, the frame right after it works
    while (run_words[run] < 1000)
      @(words_monitored);
    spi_gap_ps = spi_half_ps;
    one.delete();
    one.push_back(32'h0000_0055);
    spi_frame(0, REG_IRQ_EN, one, 0, none, 16 + 13, spi_cs_rise_ps);
    expect_reg(REG_IRQ_EN, IRQ_EN_RESET, '1);
    spi_frame(1, REG_ID, none, 1, words, 24 + 9, spi_cs_rise_ps);
    expect_reg(REG_ID, CHIP_ID, '1);
    reg_write(REG_IRQ_EN, 32'h55);
    expect_reg(REG_IRQ_EN, 32'h55, '1);
    spi_gap_ps = 50_000;
    wait_run(run);
    check_results(run);

    check_test_mode_reset();
    check_test_mode_domains();
  endtask

  // old or new in each half of a spectrum word read while the split pass writes it
  task automatic check_split_reads(input int processed, input int first, input logic [31:0] words [$],
                                   input int buffer);
    logic [31:0] fresh;
    foreach (words[i]) begin
      fresh = buffer == 0 ? spec0_words[512 * processed + first + i] : spec1_words[512 * processed + first + i];
      for (int h = 0; h < 2; h++)
        if (words[i][16 * h +: 16] !== 16'h0 && words[i][16 * h +: 16] !== fresh[16 * h +: 16])
          report_error($sformatf("u_spec%0d word %0d half %0d read as 0x%04x during processing, neither 0 nor 0x%04x",
                                 buffer, first + i, h, words[i][16 * h +: 16], fresh[16 * h +: 16]));
    end
  endtask

  task automatic run_spectrum();
    longint cycles;
    logic [31:0] clean [8];
    logic [31:0] words [$];
    logic [31:0] value;
    int run;
    int processed;
    watchdog_ns = 2_000_000;
    foreach (clean[m])
      clean[m] = 0;
    load_case("smoke");
    load_case("workload");
    begin_run();

    // BIST leaves the buffers cleared, so the old contents are known
    run_bist_once(cycles);
    check_bist_registers(8'h00, clean);
    reg_write(REG_EVENTS, EVENTS_ALL);

    configure_case(0);
    play_case(0);
    run = run_total;
    start_sweep(case_sweep_first[0]);
    processed = sweep_processed[case_sweep_first[0]];

    // freeze requested during processing, host reads while the split passes write
    while (run_words[run] != 5 * sweep_points[case_sweep_first[0]])
      @(words_monitored);
    wait_state(STATE_PROCESSING, 200);
    reg_write(REG_CTRL, CTRL_ACQ_EN | CTRL_FREEZE);
    reg_read(REG_STATUS, value);
    if (value[1:0] != STATE_PROCESSING || value[4])
      report_error($sformatf("STATUS 0x%08x after a freeze during processing", value));
    burst_read(SPEC0_BASE, 26, words);
    check_split_reads(processed, 0, words, 0);
    burst_read(SPEC1_BASE, 26, words);
    check_split_reads(processed, 0, words, 1);
    if (run_done[run])
      report_error("processing ended before the split-pass reads");
    wait_run(run);
    freeze_effective = 1;
    check_results(run);

    // the frozen spectrum is read across a sweep of other data
    configure_case(1);
    reg_write(REG_CTRL, CTRL_ACQ_EN | CTRL_FREEZE);
    freeze_effective = 1;
    play_from(sweep_frame0[case_sweep_first[1] + 1] - 8);
    fork
      start_sweep(case_sweep_first[1] + 1);
    join_none
    burst_read(SPEC0_BASE, 300, words);
    check_spectrum(processed, 0, 300, words, 0, "frozen spectrum across a sweep");
    if (!run_done[run + 1])
      report_error("bench: the sweep outlasted the frozen read");
    wait_run(run + 1);
    check_results(run + 1);
    if (spec_sweep_expected != run_number[run])
      report_error("bench: the frozen sweep replaced the held spectrum");
    burst_read(SPEC1_BASE + 200, 32, words);
    check_spectrum(processed, 200, 32, words, 1, "frozen spectrum after a sweep");

    // unfreezing while idle takes effect at once
    reg_write(REG_CTRL, CTRL_ACQ_EN);
    freeze_effective = 0;
    expect_reg(REG_STATUS, 0, STATUS_FROZEN);
  endtask

  task automatic run_events();
    longint cycles;
    logic [31:0] clean [8];
    logic [31:0] value;
    int first_run;
    watchdog_ns = 4_000_000;
    foreach (clean[m])
      clean[m] = 0;
    load_case("short_sweep");
    load_case("span_bad");
    load_case("window_end");
    begin_run();
    expect_reg(REG_IRQ_EN, IRQ_EN_RESET, '1);

    // sweep_start with acquisition disabled is ignored
    pulse_sweep_start();
    #1_000_000;
    expect_reg(REG_SWEEP_COUNT, 0, '1);
    expect_reg(REG_EVENTS, 0, '1);
    expect_state(STATE_IDLE);

    // BIST start with ACQ_EN set is refused
    reg_write(REG_CTRL, CTRL_ACQ_EN | CTRL_BIST_START);
    #200_000;
    expect_state(STATE_IDLE);
    expect_reg(REG_EVENTS, EVENT_BIST_REFUSED, '1);
    if (bist_done !== 1'b0)
      report_error("bist_done high after a refused start");

    // sweep_start during BIST is refused, even with acquisition enabled again
    reg_write(REG_EVENTS, EVENTS_ALL);
    reg_write(REG_CTRL, CTRL_BIST_START);
    expect_state(STATE_BIST);
    reg_write(REG_CTRL, CTRL_ACQ_EN);
    pulse_sweep_start();
    #500_000;
    expect_state(STATE_BIST);
    reg_read(REG_EVENTS, value);
    if (value != EVENT_SWEEP_REFUSED)
      report_error($sformatf("EVENTS 0x%02x after sweep_start during BIST", value));
    wait (bist_done === 1'b1);
    check_bist_registers(8'h00, clean);
    expect_reg(REG_SWEEP_COUNT, 0, '1);

    // irq follows EVENTS under IRQ_EN, clearing is per bit
    reg_write(REG_IRQ_EN, EVENT_SWEEP_REFUSED);
    #100_000;
    if (irq !== 1'b1)
      report_error("irq low with SWEEP_REFUSED pending and enabled");
    reg_write(REG_IRQ_EN, EVENT_SHORT_SWEEP);
    #100_000;
    if (irq !== 1'b0)
      report_error("irq high with no enabled event pending");
    reg_write(REG_EVENTS, EVENT_BIST_END);
    expect_reg(REG_EVENTS, EVENT_SWEEP_REFUSED, '1);
    reg_write(REG_EVENTS, EVENT_SWEEP_REFUSED);
    expect_reg(REG_EVENTS, 0, '1);

    // a sweep cut short by the next sweep_start, then a full one
    configure_case(0);
    reg_write(REG_IRQ_EN, EVENT_SHORT_SWEEP);
    play_case(0);
    first_run = run_total;
    start_case_sweeps(0);
    while (run_words[first_run] < 5)
      @(words_monitored);
    reg_write(REG_CTRL, CTRL_ACQ_EN | CTRL_BIST_START);
    expect_state(STATE_ACQUISITION);
    expect_reg(REG_EVENTS, EVENT_BIST_REFUSED, '1);
    if (bist_done !== 1'b1)
      report_error("a refused BIST start lowered bist_done");
    reg_write(REG_EVENTS, EVENT_BIST_REFUSED);

    wait_run(first_run);
    #200_000;
    reg_read(REG_EVENTS, value);
    if (value != EVENT_SHORT_SWEEP)
      report_error($sformatf("EVENTS 0x%02x after the short sweep's trailer", value));
    if (irq !== 1'b1)
      report_error("irq low with SHORT_SWEEP pending and enabled");
    reg_write(REG_EVENTS, EVENT_SHORT_SWEEP);
    expect_state(STATE_ACQUISITION);

    // BIST start and sweep_start during processing are refused
    while (run_words[first_run + 1] != 5 * sweep_points[case_sweep_first[0] + 1])
      @(words_monitored);
    wait_state(STATE_PROCESSING, 200);
    reg_write(REG_CTRL, CTRL_ACQ_EN | CTRL_BIST_START);
    pulse_sweep_start();
    #200_000;
    expect_state(STATE_PROCESSING);
    expect_reg(REG_EVENTS, EVENT_BIST_REFUSED | EVENT_SWEEP_REFUSED, '1);
    reg_write(REG_EVENTS, EVENT_BIST_REFUSED | EVENT_SWEEP_REFUSED);

    // Processing lasts until the trailer's last word has left. A start after channel 3's
    // first stage (11,000 cycles after the last stream word, of about 12,800) and one whose
    // synchronized edge falls among the trailer's words are both refused.
    start_in_trailer = first_run + 1;
    while (now_edge() - run_last_word_edge[first_run + 1] < 11_000)
      @(posedge clk_core);
    pulse_sweep_start();
    #200_000;
    expect_state(STATE_PROCESSING);
    expect_reg(REG_EVENTS, EVENT_SWEEP_REFUSED, '1);
    reg_write(REG_EVENTS, EVENT_SWEEP_REFUSED);
    if (run_done[first_run + 1])
      report_error("bench: the trailer left before the second late start");
    wait_run(first_run + 1);
    check_results(first_run + 1);
    expect_reg(REG_EVENTS, EVENT_SWEEP_REFUSED, '1);
    reg_write(REG_EVENTS, EVENT_SWEEP_REFUSED);
    expect_state(STATE_IDLE);
    expect_reg(REG_SWEEP_COUNT, sweeps_started, '1);

    // A sweep whose ADC clock turns 20% fast overflows the FIFO. Its words are not compared, and
    // clearing ACQ_EN ends it short.
    reg_write(REG_IRQ_EN, EVENT_FIFO_OVERFLOW);
    play_from(sweep_frame0[case_sweep_first[0] + 1] - 8);
    overflow_expected = 1;
    start_sweep(case_sweep_first[0] + 1);
    run_unchecked[first_run + 2] = 1;
    while (run_words[first_run + 2] < 5)
      @(words_monitored);
    if (irq !== 1'b0)
      report_error("irq high before the overflow");
    set_adc_ppm(200_000.0);
    #20_000_000;
    reg_write(REG_CTRL, 0);
    run_cut[first_run + 2] = 1;
    predict_sweep = 0;
    sweep_end_sample = -1;
    set_adc_ppm(0.0);
    wait_run(first_run + 2);
    #200_000;
    // the lost words may also make a grid error
    reg_read(REG_EVENTS, value);
    if ((value & ~EVENT_GRID_ERROR) != (EVENT_FIFO_OVERFLOW | EVENT_SHORT_SWEEP))
      report_error($sformatf("EVENTS 0x%02x after the overflow, expected FIFO_OVERFLOW and SHORT_SWEEP", value));
    if (irq !== 1'b1)
      report_error("irq low with FIFO_OVERFLOW pending and enabled");

    // short sweeps on idle frames carry the sweep count past 64 in their trailers
    play_idle();
    reg_write(REG_EVENTS, EVENTS_ALL);
    reg_write(REG_CTRL, CTRL_ACQ_EN);
    while (sweeps_started < 70)
      start_idle_sweep();
    reg_write(REG_CTRL, 0);
    wait_run(run_total - 1);
    expect_reg(REG_SWEEP_COUNT, sweeps_started, '1);
    expect_reg(REG_EVENTS, EVENT_SHORT_SWEEP, '1);
    expect_state(STATE_IDLE);

    run_span_bad_events();
    run_window_end();
  endtask

  // GAS_WIN1 ends one point short of its line, whose deeper minimum must stay out of the span
  task automatic run_window_end();
    int run;
    measure_slot_parity();
    align_adc_phase();
    configure_case(2);
    play_case(2);
    run = run_total;
    start_sweep(case_sweep_first[2]);
    wait_run(run);
    check_results(run);
  endtask

  // SPAN_BAD on the sweeps of the case span_bad, whose second gas line is found before the first
  task automatic run_span_bad_events();
    logic [31:0] value;
    logic [31:0] bad_span;
    int     index;
    int     run;
    int     rises;
    longint processing_cycles;
    longint event_offset;
    longint clear_cycles;
    longint event_edge;
    longint last_rise;
    longint write_phase_ps = 3_001;
    index = case_sweep_first[1];
    bad_span = result_words[5 * sweep_processed[index]];
    if (!bad_span[31])
      report_error("bench: the case span_bad has a good span");

    // the overflow run moved the ADC phase
    align_adc_phase();
    configure_case(1);
    reg_write(REG_EVENTS, EVENTS_ALL);
    reg_write(REG_IRQ_EN, EVENT_SPAN_BAD);
    expect_reg(REG_IRQ_EN, EVENT_SPAN_BAD, '1);

    // SPAN_BAD alone raises irq, in a cycle that the next sweep is timed from
    play_case(1);
    run = run_total;
    start_sweep(index);
    while (run_words[run] < 5)
      @(words_monitored);
    if (irq !== 1'b0)
      report_error("irq high during a sweep with only SPAN_BAD enabled");
    rises = irq_rises;
    wait_run(run);
    #100_000;
    if (irq !== 1'b1 || irq_rises != rises + 1)
      report_error($sformatf("irq %b after a bad span with only SPAN_BAD enabled, %0d rises", irq, irq_rises - rises));
    processing_cycles = run_trailer_edge[run] - run_last_word_edge[run];
    event_offset = irq_rise_edge - run_trailer_edge[run];
    $display("SPAN_BAD raised irq %0d cycles after the trailer's last word", event_offset);
    check_results(run);

    // irq under IRQ_EN bit 7, with SPAN_BAD alone pending
    expect_reg(REG_EVENTS, EVENT_SPAN_BAD, '1);
    reg_write(REG_IRQ_EN, EVENTS_ALL & ~EVENT_SPAN_BAD);
    #100_000;
    if (irq !== 1'b0)
      report_error("irq high with SPAN_BAD pending and IRQ_EN bit 7 clear");
    reg_write(REG_IRQ_EN, EVENTS_ALL);
    #100_000;
    if (irq !== 1'b1)
      report_error("irq low with SPAN_BAD pending and every event enabled");
    reg_write(REG_IRQ_EN, EVENT_SPAN_BAD);
    expect_reg(REG_IRQ_EN, EVENT_SPAN_BAD, '1);

    // a clear, whose write is timed as the one below it
    last_rise = CORE_START_PS + (now_edge() + 600) * core_period_ps + write_phase_ps;
    timed_write(REG_EVENTS, EVENT_SPAN_BAD, last_rise);
    #100_000;
    if (irq !== 1'b0)
      report_error("irq high after SPAN_BAD was cleared");
    clear_cycles = irq_fall_edge - first_edge_after(last_rise);
    $display("a clear of SPAN_BAD lowered irq %0d cycles after the write's last bit", clear_cycles);
    span_bad_pending = 0;
    expect_reg(REG_EVENTS, 0, '1);

    // short sweeps leave SPAN_BAD clear, although SPAN still holds the bad span
    play_idle();
    rises = irq_rises;
    reg_write(REG_CTRL, CTRL_ACQ_EN);
    start_idle_sweep();
    start_idle_sweep();
    reg_write(REG_CTRL, 0);
    wait_run(run_total - 1);
    #200_000;
    expect_reg(REG_EVENTS, EVENT_SHORT_SWEEP, '1);
    expect_reg(REG_SPAN, bad_span, '1);
    if (irq_rises != rises)
      report_error("irq rose for short sweeps with only SPAN_BAD enabled");
    reg_write(REG_EVENTS, EVENT_SHORT_SWEEP);

    // A refused start during processing, then a clear of SPAN_BAD that takes effect in the cycle
    // of the event. SWEEP_DONE raises irq, so the bench sees that cycle.
    reg_write(REG_IRQ_EN, EVENT_SWEEP_DONE);
    reg_write(REG_CTRL, CTRL_ACQ_EN);
    play_from(sweep_frame0[index] - 8);
    run = run_total;
    start_sweep(index);
    while (run_words[run] != 5 * sweep_points[index])
      @(words_monitored);
    wait_state(STATE_PROCESSING, 200);
    pulse_sweep_start();
    #200_000;
    expect_state(STATE_PROCESSING);
    expect_reg(REG_EVENTS, EVENT_SWEEP_REFUSED, '1);
    reg_write(REG_EVENTS, EVENT_SWEEP_REFUSED);
    event_edge = run_last_word_edge[run] + processing_cycles + event_offset;
    last_rise = CORE_START_PS + (event_edge - clear_cycles - 1) * core_period_ps + write_phase_ps;
    timed_write(REG_EVENTS, EVENT_SPAN_BAD, last_rise);
    wait_run(run);
    #100_000;
    if (run_trailer_edge[run] - run_last_word_edge[run] != processing_cycles)
      report_error($sformatf("bench: the trailer left %0d cycles after the last stream word, not %0d as before",
                             run_trailer_edge[run] - run_last_word_edge[run], processing_cycles));
    if (irq !== 1'b1 || irq_rise_edge != event_edge)
      report_error($sformatf("irq %b, rose at edge %0d for SWEEP_DONE; SPAN_BAD raised it %0d cycles after the trailer, at edge %0d",
                             irq, irq_rise_edge, event_offset, event_edge));
    reg_read(REG_EVENTS, value);
    if (value !== (EVENT_SWEEP_DONE | EVENT_SPAN_BAD))
      report_error($sformatf("EVENTS 0x%02x after a clear of SPAN_BAD in the cycle of its event, expected 0x%02x",
                             value, EVENT_SWEEP_DONE | EVENT_SPAN_BAD));
    check_results(run);

    // a good span sets SWEEP_DONE and leaves SPAN_BAD pending
    configure_case(0);
    play_from(sweep_frame0[case_sweep_first[0] + 1] - 8);
    run = run_total;
    start_sweep(case_sweep_first[0] + 1);
    wait_run(run);
    check_results(run);
    expect_reg(REG_EVENTS, EVENT_SPAN_BAD, '1);

    // ADC_RESET keeps EVENTS and IRQ_EN, rst_n clears both
    reg_write(REG_IRQ_EN, EVENT_SPAN_BAD);
    reg_write(REG_CTRL, CTRL_ADC_RESET);
    hold_adc_domain();
    #100_000;
    expect_reg(REG_EVENTS, EVENT_SPAN_BAD, '1);
    expect_reg(REG_IRQ_EN, EVENT_SPAN_BAD, '1);
    if (irq !== 1'b1)
      report_error("irq low with SPAN_BAD pending and enabled during ADC_RESET");
    chip_reset(10);
    expect_reg(REG_EVENTS, 0, '1);
    expect_reg(REG_IRQ_EN, IRQ_EN_RESET, '1);
    if (irq !== 1'b0)
      report_error("irq high after reset");
  endtask

  task automatic run_spi();
    logic [31:0] value;
    logic [31:0] words [$];
    logic [31:0] none [$];
    logic [31:0] data [$];
    int cuts [10];
    longint gaps [6];
    watchdog_ns = 1_000_000;

    // the first frame after each reset, on several phases
    for (int i = 0; i < 4; i++) begin
      chip_reset(10 + 3 * i);
      spi_phase_ps = 1 + 2_170 * i;
      expect_reg(REG_ID, CHIP_ID, '1);
    end
    spi_phase_ps = 1_001;

    // frames cut by spi_cs_n, each followed at once by a full one
    cuts = '{1, 5, 8, 13, 16, 20, 24, 30, 41, 47};
    spi_gap_ps = spi_half_ps;
    foreach (cuts[i]) begin
      data.delete();
      data.push_back(32'h0000_0100 + i);
      spi_frame(0, REG_SCALE, data, 0, none, cuts[i], spi_cs_rise_ps);
      expect_reg(REG_SCALE, 32'h1000, '1);
      spi_frame(1, REG_ID, none, 1, words, cuts[i], spi_cs_rise_ps);
      expect_reg(REG_ID, CHIP_ID, '1);
    end

    // a burst write keeps its whole words and drops a partial one
    data.delete();
    data.push_back(32'h0000_0123);
    data.push_back(32'h0000_0456);
    spi_frame(0, REG_SCALE, data, 0, none, 16 + 32 + 20, spi_cs_rise_ps);
    expect_reg(REG_SCALE, 32'h123, '1);
    expect_reg(REG_GRID_STEP, 32'h4000, '1);

    // unmapped and read-only addresses
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_SPAN, 32'h1234_5678);
    reg_write(16'h0020, 32'h1234_5678);
    reg_write(16'h1005, 32'h1234_5678);
    expect_reg(REG_ID, CHIP_ID, '1);
    expect_reg(REG_SPAN, 0, '1);
    expect_reg(16'h0020, 0, '1);
    expect_reg(16'h0FFF, 0, '1);
    expect_reg(16'h1400, 0, '1);
    expect_reg(16'h7FFF, 0, '1);
    burst_read(16'h001E, 4, words);
    foreach (words[i])
      check_equal($sformatf("word 0x%04x", 16'h001E + i), words[i], 0);

    // Writes to the aliases of the writable registers, above the register block and in the
    // spectrum buffers, change none of them. The port keeps the last write's address and data
    // after the write, so a register written outside a write would take the alias's data.
    begin
      int          writable [7];
      logic [31:0] held [7];
      logic [31:0] alias_data [7];
      writable = '{REG_CTRL, REG_IRQ_EN, REG_GRID_STEP, REG_GAS_WIN0, REG_GAS_WIN1, REG_PEAK_WIN, REG_SCALE};
      held = '{0, IRQ_EN_RESET, 32'h4000, 32'h00C8_0064, 32'h00C8_0258, 32'h01F4_0004, 32'h123};
      alias_data = '{CTRL_FREEZE, 32'h5A, 32'h1357, 32'h0011_0022, 32'h0033_0044, 32'h0055_0066, 32'h0777};
      foreach (writable[i]) begin
        reg_write(16'h0020 + writable[i], alias_data[i]);
        reg_write(SPEC0_BASE + writable[i], alias_data[i]);
      end
      burst_read(REG_CTRL, REG_SCALE - REG_CTRL + 1, words);
      foreach (writable[i])
        check_equal($sformatf("register 0x%02x after writes to its aliases", writable[i]),
                    words[writable[i] - REG_CTRL], held[i]);
    end

    // register reads back to back at 20 MHz
    burst_read(REG_ID, 32, words);
    check_equal("ID in a burst", words[REG_ID], CHIP_ID);
    check_equal("SCALE in a burst", words[REG_SCALE], 32'h123);
    for (int i = 0; i < 16; i++) begin
      reg_read(REG_ID, value);
      check_equal("ID read back to back", value, CHIP_ID);
      reg_read(REG_IRQ_EN, value);
      check_equal("IRQ_EN read back to back", value, IRQ_EN_RESET);
    end

    // a write whose last bit is followed at once by spi_cs_n rising, over the core phases
    gaps = '{2_000, 6_000, 12_000, 24_000, 26_000, 40_000};
    for (int i = 0; i < 40; i++) begin
      logic [31:0] scale;
      scale = 32'((i * 16'h1357 + 16'h0101) & 16'hFFFF);
      spi_phase_ps = 1 + (i * 218) % core_period_ps;
      data.delete();
      data.push_back(scale);
      spi_frame(0, REG_SCALE, data, 0, none, -1, gaps[i % 6]);
      expect_reg(REG_SCALE, scale, '1);
    end
    spi_phase_ps = 1_001;

    // the last word of a burst write, cut right after its last bit
    data.delete();
    data.push_back(32'h0096_0050);
    data.push_back(32'h0096_0190);
    spi_frame(0, REG_GAS_WIN0, data, 0, none, -1, 2_000);
    expect_reg(REG_GAS_WIN0, 32'h0096_0050, '1);
    expect_reg(REG_GAS_WIN1, 32'h0096_0190, '1);
    spi_gap_ps = 50_000;
  endtask

  // A sweep_start whose frame word is popped 22 cycles after the pop that completes point 1,023,
  // while the sweep still runs: the point is written two cycles later. Two ADC cycles at 36% of
  // the rate, as in ppm_slow, leave the FIFO empty at two slots in between. The sweep must end
  // short with no transform, and the new sweep, whose words are not compared, must acquire. With
  // +slow_cycles=0 +restart_gap=18 the frame word comes four cycles earlier.
  task automatic run_restart_end();
    int first_run;
    int index;
    int end_sample;
    int frame_sample;
    int slow_cycles = 2;
    int gap = 22;
    void'($value$plusargs("slow_cycles=%d", slow_cycles));
    void'($value$plusargs("restart_gap=%d", gap));
    watchdog_ns = 1_500_000;
    load_case("smoke");
    begin_run();
    configure_case(0);
    play_case(0);
    first_run = run_total;
    start_case_sweeps(0);
    index = case_sweep_first[0];
    end_sample = 8 * complete_frames[sweep_point_base[index] + sweep_points[index] - 1] + 7;
    frame_sample = end_sample + 9;

    // the sweep runs on after its last pop, so the prediction keeps the slot rule
    while (presented_sample != end_sample + 2)
      @(presented_sample);
    sweep_end_sample = -1;
    if (slow_cycles > 0) begin
      set_adc_ppm(-640_000.0);
      repeat (slow_cycles - 1) @(posedge adc_clk);
      set_adc_ppm(0.0);
    end

    while (presented_sample != end_sample + 6)
      @(presented_sample);
    #1_000;
    sweep_start = 1;
    run_cut[first_run] = 1;
    sweeps_started++;
    run_sweep[run_total] = index;
    run_number[run_total] = sweeps_started;
    run_cut[run_total] = 1;
    run_lost[run_total] = 0;
    run_done[run_total] = 0;
    run_frozen[run_total] = freeze_effective;
    run_unchecked[run_total] = 1;
    run_words[run_total] = 0;
    run_total++;
    #200_000;
    sweep_start = 0;

    while (pop_edge[frame_sample] < 0)
      @(fifo_model_updates);
    if (pop_edge[frame_sample] - pop_edge[end_sample] != gap)
      report_error($sformatf("the new sweep's frame word was popped %0d cycles after the last completing pop, not %0d",
                             pop_edge[frame_sample] - pop_edge[end_sample], gap));

    // longer than a transform takes
    #150_000_000;
    expect_reg(REG_EVENTS, EVENT_SHORT_SWEEP, '1);
    expect_state(STATE_ACQUISITION);
    expect_reg(REG_SWEEP_COUNT, 2, '1);
  endtask

  // A sweep_start whose synchronized edge comes in the cycle in which the idle rule would pop the
  // frame word, with the ADC phase one core cycle off the aligned one, so that idle pops fall off
  // the east slots. The slot rule holds from the start edge, so the frame word is popped on the
  // next slot and starts the sweep, which must end full with the model's words, trailer and
  // results (design review R19). With +unchecked=1 the stream words are not compared, so that
  // only the sweep's end and results are judged.
  task automatic run_start_edge_pop();
    int first_run;
    int index;
    int sample;
    longint avail;
    longint rise;
    int unchecked = 0;
    void'($value$plusargs("unchecked=%d", unchecked));
    watchdog_ns = 1_000_000;
    slot_rule_at_start = 1;
    load_case("smoke");
    begin_run();
    @(posedge adc_clk);
    #1;
    adc_base_ps += core_period_ps;
    configure_case(0);
    play_case(0);
    first_run = run_total;
    index = case_sweep_first[0];
    sample = 8 * sweep_frame0[index];

    // The idle rule pops the oldest word once three are visible. As the word two behind the frame
    // word enters the FIFO, the word ahead of the frame word is still in, and leaves when the next
    // word becomes visible, so the frame word would leave when this one becomes visible.
    while (!(fifo_sample.size() > 0 && fifo_sample[fifo_sample.size() - 1] == sample + 2))
      @(fifo_model_updates);
    avail = fifo_avail[fifo_avail.size() - 1];
    if (fifo_sample.size() != 4 || fifo_sample[1] != sample || fifo_avail[2] != avail - 2)
      report_error($sformatf("the FIFO model holds %0d words with sample %0d second, not the frame word with one ahead and two behind",
                             fifo_sample.size(), fifo_sample[1]));
    if ((avail - slot_parity) % 2 == 0)
      report_error($sformatf("edge %0d, where the idle rule captures the frame word, is an east slot", avail));

    // The start edge holds in the cycle before the capture edge avail: the rise comes between
    // edges avail - 3 and avail - 2.
    rise = CORE_START_PS + (avail - 3) * core_period_ps + core_half_ps + 1;
    #(rise - $time);
    sweep_start = 1;
    sweeps_started++;
    run_sweep[run_total] = index;
    run_number[run_total] = sweeps_started;
    run_cut[run_total] = 0;
    run_lost[run_total] = 0;
    run_done[run_total] = 0;
    run_frozen[run_total] = freeze_effective;
    run_unchecked[run_total] = unchecked != 0;
    run_words[run_total] = 0;
    run_total++;
    armed_from = first_edge_after($time) + 2;
    start_armed = 1;
    if (armed_from != avail)
      report_error($sformatf("slot rule predicted from edge %0d, not from edge %0d", armed_from, avail));
    sweep_end_sample = 8 * complete_frames[sweep_point_base[index] + sweep_points[index] - 1] + 7;
    #200_000;
    sweep_start = 0;

    if (pop_edge[sample] != avail + 1)
      report_error($sformatf("the frame word was captured at edge %0d, not on the slot after edge %0d",
                             pop_edge[sample], avail));
    wait_run(first_run);
    check_results(first_run);
  endtask

  // a run that the bench adds for a sweep it did not start with start_sweep
  task automatic add_run(input int index, input bit cut, input bit unchecked);
    sweeps_started++;
    run_sweep[run_total] = index;
    run_number[run_total] = sweeps_started;
    run_cut[run_total] = cut;
    run_open[run_total] = 0;
    run_lost[run_total] = 0;
    run_done[run_total] = 0;
    run_frozen[run_total] = freeze_effective;
    run_unchecked[run_total] = unchecked;
    run_words[run_total] = 0;
    run_total++;
  endtask

  // a choice of text that no simulator pads to the longer literal
  function automatic string choose(input bit condition, input string if_true, input string if_false);
    return condition ? if_true : if_false;
  endfunction

  // cycles as given on the command line, separated by commas
  function automatic void parse_cycles(input string text, ref real values [$]);
    int start;
    values.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        values.push_back(text.substr(start, i - 1).atoreal());
        start = i + 1;
      end
    end
  endfunction

  // A sweep_start edge near the full end of a sweep at the fastest rate, placed in half core
  // cycles after the ADC edge that samples the word completing point 1,023. Every edge must be
  // taken (short trailer, SHORT_SWEEP, a new sweep) or refused (SWEEP_REFUSED, the sweep processed
  // with its full trailer), and no edge may be taken after an earlier one was refused. The last
  // word of point 1,023 is saturated 23 cycles after its completing pop, so the point cannot be
  // written before the next cycle, and an edge that holds by the last frame word popped up to
  // then must be taken. One sweep is played for each step, after a reset.
  task automatic run_full_end_edge();
    string  steps_text = "22,24,26,28,29,29.5,30,30.5,31,31.5,32,34,36";
    real    steps [$];
    int     index;
    int     end_sample;
    int     run;
    int     next_run;
    int     refused_step = -1;
    longint sample_time;
    longint rise;
    longint start_edge;
    longint restart_pop;
    logic [31:0] value;
    void'($value$plusargs("edge_cycles=%s", steps_text));
    parse_cycles(steps_text, steps);
    foreach (steps[step])
      if (steps[step] < 1.0) begin
        report_error({"cannot read +edge_cycles=", steps_text});
        return;
      end
    watchdog_ns = 600_000 * steps.size();
    load_case("smoke");
    index = case_sweep_first[0];
    end_sample = 8 * complete_frames[sweep_point_base[index] + POINTS - 1] + 7;

    foreach (steps[step]) begin
      begin_run();
      configure_case(0);
      play_case(0);
      run = run_total;
      start_sweep(index);
      run_open[run] = 1;

      // the rise, counted from the ADC edge that samples the last completing word
      while (presented_sample != end_sample)
        @(presented_sample);
      @(posedge adc_clk);
      sample_time = $time;
      rise = sample_time + longint'($rtoi(2.0 * steps[step] + 0.5)) * core_half_ps;
      #(rise - $time);
      sweep_start = 1;
      start_edge = first_edge_after($time) + 2;
      #200_000;
      sweep_start = 0;

      wait_run(run);
      restart_pop = -1;
      for (int frame = end_sample / 8 + 1; frame <= end_sample / 8 + 3; frame++)
        if (pop_edge[8 * frame] >= 0 && pop_edge[8 * frame] <= pop_edge[end_sample] + 23)
          restart_pop = pop_edge[8 * frame];
      if (pop_edge[end_sample] < 0 || restart_pop < 0)
        report_error("bench: the prediction popped neither the last completing sample nor a frame word after it");
      $display("edge %0.1f cycles after the last completing sample: synchronized %0d cycles after its pop, %s",
               steps[step], start_edge - pop_edge[end_sample], choose(run_cut[run], "short trailer", "full trailer"));
      if (run_words[run] != 5 * POINTS)
        report_error($sformatf("edge at %0.1f cycles: %0d stream words before the trailer, expected %0d",
                               steps[step], run_words[run], 5 * POINTS));

      if (run_cut[run]) begin
        // taken: the sweep ended short and the next one acquires
        next_run = run_total;
        add_run(index, 1, 1);
        if (refused_step >= 0)
          report_error($sformatf("edge at %0.1f cycles taken, after the edge at %0.1f cycles was refused",
                                 steps[step], steps[refused_step]));
        expect_reg(REG_EVENTS, EVENT_SHORT_SWEEP, '1);
        expect_reg(REG_SWEEP_COUNT, 2, '1);
        expect_state(STATE_ACQUISITION);
        expect_reg(REG_SPAN, 0, '1);

        // the new sweep ends short in the flyback, where no point is made
        while (presented_sample >= 0 && presented_sample < end_sample + 800)
          @(presented_sample);
        reg_write(REG_CTRL, 0);
        wait_run(next_run);
        expect_reg(REG_EVENTS, EVENT_SHORT_SWEEP, '1);
        expect_reg(REG_SWEEP_COUNT, 2, '1);
        expect_state(STATE_IDLE);
      end
      else begin
        // refused: the sweep was processed and no sweep follows
        reg_read(REG_EVENTS, value);
        if (!value[4])
          report_error($sformatf("edge at %0.1f cycles neither taken nor refused: full trailer, EVENTS 0x%02x",
                                 steps[step], value));
        else if (start_edge <= restart_pop)
          report_error($sformatf("edge at %0.1f cycles refused, although it held by the frame word popped %0d cycles after the last completing sample",
                                 steps[step], restart_pop - pop_edge[end_sample]));
        else if (refused_step < 0)
          refused_step = step;
        if ((value & ~EVENT_SWEEP_REFUSED) != EVENT_SWEEP_DONE)
          report_error($sformatf("EVENTS 0x%02x after a refused edge at %0.1f cycles, expected 0x%02x",
                                 value, steps[step], EVENT_SWEEP_DONE | EVENT_SWEEP_REFUSED));
        check_results(run);
        #5_000_000;
        expect_state(STATE_IDLE);
        expect_reg(REG_SWEEP_COUNT, 1, '1);
      end
    end
  endtask

  // One trial of short_trailers. Sweep 1 runs on the case short_sweep until frame cut, where the
  // ADC stream jumps into the laser's flyback, so that the restarts make no point. The first
  // restart's edge comes 1 ns after the first word of its frame reaches the pins, the others lead
  // their frame by lead cycles more, spacing frames apart. The trial ends with ACQ_EN cleared 200
  // cycles after the last edge (ending 0), or with ACQ_EN cleared (1) or ADC_RESET set (2)
  // end_frames frames after the last restart. Every edge must be taken or refused, and one that
  // comes bound cycles or more after the previous restart must be taken.
  task automatic short_trailer_trial(input int spacing, input int lead, input int restarts, input bit off_phase,
                                     input int ending, input int end_frames, input int bound);
    int     index;
    int     first_run;
    int     cut;
    int     flyback;
    int     points;
    int     position;
    int     count;
    int     refused;
    int     first_refused;
    int     must_after;
    int     rises_before;
    int     frames [$];
    bit     must [$];
    longint rises [$];
    longint sync_edges [$];
    longint last_rise;
    logic [31:0] value;
    string  outcome;

    begin_run();
    if (off_phase) begin
      @(posedge adc_clk);
      #1;
      adc_base_ps += core_period_ps;
    end
    slot_rule_at_start = off_phase;
    configure_case(0);
    reg_write(REG_IRQ_EN, EVENT_SWEEP_REFUSED);
    index = case_sweep_first[0];

    // the cut leaves no point completing in the frame before it
    cut = sweep_frame0[index] + 60;
    for (int p = 0; p < sweep_points[index]; p++)
      if (complete_frames[sweep_point_base[index] + p] == cut - 1)
        cut++;
    points = 0;
    for (int p = 0; p < sweep_points[index]; p++)
      if (complete_frames[sweep_point_base[index] + p] < cut)
        points++;
    // frame 1100 of short_sweep lies in the middle of the flyback, where the phase falls by about
    // a fifth of a turn a frame
    flyback = case_frame_base[0] + 1100;

    play_case(0);
    first_run = run_total;
    start_sweep(index);
    rises_before = irq_rises;

    while (presented_sample != 8 * (cut - 24))
      @(presented_sample);
    position = adc_position + 8 * 24;
    jump_position = position;
    jump_target = 8 * flyback;
    for (int k = 0; k < restarts; k++) begin
      frames.push_back(flyback + k * spacing);
      rises.push_back(presentation_time(position + 8 * k * spacing) + 1_000 - (k == 0 ? 0 : lead) * core_period_ps);
      sync_edges.push_back(first_edge_after(rises[k]) + 2);
      if (k > 0 && rises[k] - rises[k - 1] < 7 * core_period_ps)
        report_error($sformatf("bench: sweep_start edges %0d ps apart", rises[k] - rises[k - 1]));
      add_run(index, 1, 1);
    end
    run_cut[first_run] = 1;

    fork
      foreach (rises[k]) begin
        #(rises[k] - $time);
        sweep_start = 1;
        #30_000;
        sweep_start = 0;
      end
    join_none

    if (ending == 0)
      last_rise = rises[restarts - 1] + 200 * core_period_ps;
    else
      last_rise = presentation_time(position + 8 * (restarts - 1) * spacing) + (3 + 16 * end_frames) * core_period_ps;
    timed_write(REG_CTRL, ending == 2 ? CTRL_ACQ_EN | CTRL_ADC_RESET : 0, last_rise);
    if (ending == 2)
      hold_adc_domain();
    predict_sweep = 0;
    #13_000_000;
    expect_state(STATE_IDLE);

    // which edges must be taken, from the predicted pops of the restarts' frame words
    foreach (frames[k]) begin
      if (pop_edge[8 * frames[k]] < 0)
        report_error($sformatf("bench: the frame word of frame %0d was not popped in the prediction", frames[k]));
      must.push_back(k == 0 || sync_edges[k] - pop_edge[8 * frames[k - 1]] >= bound);
    end

    reg_read(REG_SWEEP_COUNT, value);
    count = int'(value[15:0]);
    refused = restarts + 1 - count;
    if (count < 1 || refused < 0)
      report_error($sformatf("SWEEP_COUNT %0d after %0d sweep_start edges", count, restarts + 1));
    if (monitor_run - first_run != count)
      report_error($sformatf("%0d trailers for SWEEP_COUNT %0d", monitor_run - first_run, count));
    if (run_words[first_run] != 5 * points)
      report_error($sformatf("sweep 1: %0d stream words before its trailer, expected %0d", run_words[first_run], 5 * points));
    for (int r = first_run + 1; r < run_total; r++)
      if (run_words[r] != 0)
        report_error($sformatf("sweep %0d, in the flyback: %0d stream words", run_number[r], run_words[r]));

    // the first refusal raises irq, which tells its edge
    first_refused = -1;
    if (irq_rises - rises_before != (refused > 0 ? 1 : 0))
      report_error($sformatf("irq rose %0d times with SWEEP_REFUSED enabled, for %0d refused edges",
                             irq_rises - rises_before, refused));
    if (refused > 0 && irq_rises > rises_before) begin
      foreach (sync_edges[k])
        if (sync_edges[k] <= irq_rise_edge)
          first_refused = k;
      must_after = 0;
      foreach (must[k])
        if (k > first_refused && must[k])
          must_after++;
      if (first_refused < 0)
        report_error("irq rose for SWEEP_REFUSED before the first restart");
      else if (must[first_refused])
        report_error($sformatf("the restart edge for frame %0d, %0d cycles after the previous restart, was refused",
                               frames[first_refused], first_refused == 0 ? 0 : sync_edges[first_refused] - pop_edge[8 * frames[first_refused - 1]]));
      else if (count < first_refused + 1 + must_after)
        report_error($sformatf("SWEEP_COUNT %0d, but the first %0d edges were taken and %0d later ones must be",
                               count, first_refused + 1, must_after));
    end

    reg_read(REG_EVENTS, value);
    if (value != (EVENT_SHORT_SWEEP | (refused > 0 ? EVENT_SWEEP_REFUSED : 0)))
      report_error($sformatf("EVENTS 0x%02x with %0d of %0d edges refused", value, refused, restarts + 1));
    expect_reg(REG_SPAN, 0, '1);

    outcome = $sformatf("%0d cycles before its frame word", pop_edge[8 * frames[0]] - sync_edges[0]);
    for (int k = 1; k < restarts; k++)
      outcome = {outcome, choose(k == 1, ", then ", ", "), $sformatf("%0d", sync_edges[k] - pop_edge[8 * frames[k - 1]])};
    if (restarts > 1)
      outcome = {outcome, " after the previous one's"};
    $display("spacing %0d, lead %0d, %s phase, %s: restart edges %s; %0d sweeps, %0d refused%s",
             spacing, lead, choose(off_phase, "off-slot", "aligned"),
             choose(ending == 0, "ACQ_EN cleared after 200 cycles",
                    $sformatf("%s %0d frame%s after the last restart", choose(ending == 1, "ACQ_EN cleared", "ADC_RESET set"),
                              end_frames, choose(end_frames == 1, "", "s"))),
             outcome, count, refused, choose(first_refused >= 0, $sformatf(", the first at restart %0d", first_refused + 1), ""));

    if (count >= 1 && run_total > first_run + count) begin
      run_total = first_run + count;
      sweeps_started = count;
    end
    slot_rule_at_start = 0;
  endtask

  task automatic run_short_trailers();
    int bound = 96;
    int spacing    [20] = '{1, 2, 3, 4, 5, 6, 1, 2, 3, 1, 2, 7, 7, 1, 2, 1, 3, 1, 2, 1};
    int lead       [20] = '{0, 0, 0, 0, 0, 0, 4, 4, 4, 8, 8, 9, 0, 4, 0, 0, 8, 0, 0, 0};
    int restarts   [20] = '{3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 1, 1, 1};
    int ending     [20] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 1, 2, 2};
    int end_frames [20] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 2, 1, 2, 1, 2, 1};
    void'($value$plusargs("short_end_bound=%d", bound));
    watchdog_ns = 4_000_000;
    load_case("short_sweep");
    for (int phase = 0; phase < 2; phase++)
      foreach (spacing[t])
        short_trailer_trial(spacing[t], lead[t], restarts[t], phase == 1, ending[t], end_frames[t], bound);
  endtask

  // points of a sweep whose words are all popped before a frame
  function automatic int points_before(input int index, input int frame);
    int points;
    points = 0;
    for (int p = 0; p < sweep_points[index]; p++)
      if (complete_frames[sweep_point_base[index] + p] < frame)
        points++;
    return points;
  endfunction

  // One trial of restart_trailers. A sweep_start restarts sweep 1 of smoke on live data, at the
  // frame after one in which a point completes, and the frame word of sweep 2 is popped at edge P.
  // A write of CTRL whose last bit comes half a cycle after edge P + shift ends sweep 2 short, with
  // ACQ_EN cleared (ending 1) or ADC_RESET set (ending 2). The trial gives P, the edges at which the
  // slot register took both headers, and the stream words of sweep 2.
  task automatic restart_trailer_trial(input int shift, input int ending, input bit off_phase,
                                       output longint pop, output longint headers [2], output int new_words);
    int     index;
    int     first_run;
    int     restart;
    int     early;
    longint last_rise;

    begin_run();
    if (off_phase) begin
      @(posedge adc_clk);
      #1;
      adc_base_ps += core_period_ps;
    end
    slot_rule_at_start = off_phase;
    configure_case(0);
    index = case_sweep_first[0];
    restart = sweep_frame0[index] + 60;
    while (points_before(index, restart) == points_before(index, restart - 1))
      restart++;
    early = restart - 24;
    pop_edge[8 * early] = -1;
    pop_edge[8 * restart] = -1;

    // sweep 1 and its restart
    play_case(0);
    first_run = run_total;
    start_sweep(index);
    run_cut[first_run] = 1;
    add_run(index, 1, 1);
    fork
      begin
        while (presented_sample != 8 * restart)
          @(presented_sample);
        #1_000;
        sweep_start = 1;
        #200_000;
        sweep_start = 0;
      end
    join_none

    // A sweep pops on every slot, so P follows from the pop of a frame 24 earlier, 16 cycles a
    // frame, in time to place the write.
    while (pop_edge[8 * early] < 0)
      @(fifo_model_updates);
    pop = pop_edge[8 * early] + 16 * (restart - early);
    last_rise = CORE_START_PS + (pop + shift) * core_period_ps + core_half_ps + 1;
    timed_write(REG_CTRL, ending == 2 ? CTRL_ACQ_EN | CTRL_ADC_RESET : 0, last_rise);
    if (ending == 2)
      hold_adc_domain();
    predict_sweep = 0;
    wait_run(first_run + 1);

    // both trailers
    if (pop_edge[8 * restart] != pop)
      report_error($sformatf("bench: the frame word of frame %0d was popped at edge %0d, not at edge %0d as placed",
                             restart, pop_edge[8 * restart], pop));
    if (run_words[first_run] != 5 * points_before(index, restart))
      report_error($sformatf("sweep 1: %0d stream words before its trailer, expected %0d",
                             run_words[first_run], 5 * points_before(index, restart)));
    foreach (headers[k])
      headers[k] = run_trailer_edge[first_run + k] - 24;
    new_words = run_words[first_run + 1];
    if (headers[0] != pop + 36)
      report_error($sformatf("the header of trailer 1 reached the slot register %0d cycles after the pop of the new frame word, not 36",
                             headers[0] - pop));
    expect_state(STATE_IDLE);
    expect_reg(REG_SWEEP_COUNT, 2, '1);
    expect_reg(REG_EVENTS, EVENT_SHORT_SWEEP, '1);
    expect_reg(REG_SPAN, 0, '1);
    slot_rule_at_start = 0;
  endtask

  // The end of sweep 2 steps from 26 to 36 cycles after P (+end_from, +end_to), over the last
  // cycles in which trailer 1 is owed, up to its request at P + 33, and the first in which it
  // leaves. The first point of sweep 2 completes at P + 38 at the earliest, so sweep 2 sends no
  // stream word. Each ending runs at both ADC phases.
  task automatic run_restart_trailers();
    int     first_end = 26;
    int     last_end = 36;
    int     owed_until = 32;
    int     write_cycles;
    int     shift;
    int     new_words;
    int     earliest;
    bit     held;
    longint pop;
    longint headers [2];
    longint lone_cycles [2];
    longint own_drain;
    int     owed_drains [$];
    string  what;
    void'($value$plusargs("end_from=%d", first_end));
    void'($value$plusargs("end_to=%d", last_end));
    if (first_end < 1 || last_end < first_end || last_end >= 38) begin
      report_error($sformatf("bench: ends from %0d to %0d cycles after the pop, not within 1 to 37", first_end, last_end));
      return;
    end
    watchdog_ns = 4_000_000;
    load_case("smoke");

    // Lone short trailers, with sweep 2 ended after trailer 1 has left and the last bit after
    // edges of either parity. A header comes at the first slot from 35 cycles after the end, which
    // gives the cycles from the edge before the last bit to the end.
    foreach (lone_cycles[parity]) begin
      restart_trailer_trial(60 + parity, 1, 0, pop, headers, new_words);
      lone_cycles[parity] = headers[1] - pop - 60 - parity;
    end
    write_cycles = int'(lone_cycles[0] < lone_cycles[1] ? lone_cycles[0] : lone_cycles[1]) - 35;
    $display("lone short trailers %0d and %0d cycles after the edge before the last bit of the write: the sweep ends %0d cycles after that edge",
             lone_cycles[0], lone_cycles[1], write_cycles);
    if (lone_cycles[0] - lone_cycles[1] != 1 && lone_cycles[1] - lone_cycles[0] != 1)
      report_error($sformatf("bench: lone short trailers %0d and %0d cycles after edges one apart", lone_cycles[0], lone_cycles[1]));
    if (write_cycles < 0)
      report_error($sformatf("bench: a lone short trailer %0d cycles after the last bit of the write", write_cycles + 35));

    for (int phase = 0; phase < 2; phase++) begin
      for (int ending = 1; ending <= 2; ending++) begin
        what = {choose(ending == 1, "ACQ_EN cleared", "ADC_RESET set"), ", ", choose(phase == 1, "off-slot", "aligned"), " phase"};
        earliest = -1;
        owed_drains.delete();
        for (int end_cycles = first_end; end_cycles <= last_end; end_cycles++) begin
          shift = end_cycles - write_cycles;
          restart_trailer_trial(shift, ending, phase == 1, pop, headers, new_words);
          own_drain = pop + shift + lone_cycles[shift % 2];
          $display("%s, sweep 2 ended %0d cycles after the pop of its frame word, trailer 1 %s: headers %0d and %0d cycles after that pop, own drain to %0d",
                   what, end_cycles, choose(end_cycles <= owed_until, "owed", "leaving"),
                   headers[0] - pop, headers[1] - pop, own_drain - pop);

          // Trailer 2 waits for its own drain, and for that alone once trailer 1 is requested.
          if (new_words != 0)
            report_error($sformatf("%s, sweep 2 ended %0d cycles after the pop of its frame word: %0d stream words of sweep 2",
                                   what, end_cycles, new_words));
          if (headers[1] < own_drain)
            report_error($sformatf("%s, sweep 2 ended %0d cycles after the pop of its frame word: its trailer reached the slot register %0d cycles after that pop, before its own drain, which a lone short trailer ends at %0d",
                                   what, end_cycles, headers[1] - pop, own_drain - pop));
          else if (end_cycles > owed_until && headers[1] != own_drain)
            report_error($sformatf("%s, sweep 2 ended %0d cycles after the pop of its frame word: its trailer reached the slot register %0d cycles after that pop, not at its own drain, %0d",
                                   what, end_cycles, headers[1] - pop, own_drain - pop));
          if (end_cycles <= owed_until)
            owed_drains.push_back(int'(own_drain - pop));
          if (earliest < 0 || headers[1] - pop < earliest)
            earliest = int'(headers[1] - pop);
        end

        // an end while trailer 1 is owed must drain past the earliest trailer 2
        held = 0;
        foreach (owed_drains[k])
          if (owed_drains[k] > earliest)
            held = 1;
        if (!held)
          report_error($sformatf("bench: %s: no end while trailer 1 was owed drains past the earliest trailer 2, %0d cycles after the pop",
                                 what, earliest));
      end
    end
  endtask

  // One SPI frame whose chip select falls fall_ps after rst_n rises, 1 ns before a core edge, with
  // the first rising edge of spi_sclk 15 ns later: a read of ID with random dummy and data bits
  // (kind 0), a two-word write to STATUS and EVENTS (1), which changes nothing, or a two-word write
  // to IRQ_EN and GRID_STEP (2). The frame must be ignored or served whole, and served when it
  // begins after the given core edge.
  task automatic reset_frame(input int kind, input longint fall_ps, input int served_edges, output bit served);
    string       names [3];
    int          addresses [3];
    logic [31:0] words [$];
    logic [31:0] none [$];
    logic [31:0] expected [9];
    longint      first_edge;
    longint      release_time;
    longint      fall;
    bit          required;
    string       what;
    names = '{"read of ID", "write to 0x0002", "write of IRQ_EN and GRID_STEP"};
    addresses = '{REG_ID, REG_STATUS, REG_IRQ_EN};
    expected = '{0, 0, 0, IRQ_EN_RESET, 32'h4000, 32'h00C8_0064, 32'h00C8_0258, 32'h01F4_0004, 32'h1000};

    assert_reset();
    repeat (4) @(posedge clk_core);
    first_edge = CORE_START_PS + (now_edge() + 3) * core_period_ps;
    release_time = first_edge - 999;
    fall = release_time + fall_ps;
    required = kind != 1 && fall > first_edge + (served_edges - 1) * core_period_ps;
    what = $sformatf("%s beginning %0.3f cycles after rst_n rose", names[kind], real'(fall_ps) / real'(core_period_ps));
    words.delete();
    if (kind == 0) begin
      spi_read_fill.delete();
      repeat (40)
        spi_read_fill.push_back(1'($urandom));
    end
    else if (kind == 1)
      words = '{32'hC58C_5699, 32'hAC7D_5A3F};
    else
      words = '{32'hA5, 32'h3C5A};

    fork
      begin
        #(release_time - 1 - $time);
        release_reset();
      end
      begin
        #(fall - core_half_ps - $time);
        spi_phase_ps = (fall - CORE_START_PS) % core_period_ps;
        spi_lead_ps = 15_000;
        if (kind == 0)
          spi_frame(1, REG_ID, none, 1, words, -1, spi_cs_rise_ps);
        else
          spi_frame(0, addresses[kind], words, 0, none, -1, spi_cs_rise_ps);
        spi_lead_ps = 0;
        spi_phase_ps = 1_001;
        spi_read_fill.delete();
      end
    join

    // served or ignored, from the read's data or the written register
    served = 0;
    if (kind == 0) begin
      served = words[0] === CHIP_ID;
      if (!served && words[0] !== 32'h0)
        report_error($sformatf("%s: 0x%08x on spi_miso, neither ID nor 0", what, words[0]));
    end
    #200_000;
    burst_read(REG_CTRL, REG_SCALE - REG_CTRL + 1, words);
    if (kind == 2) begin
      served = words[REG_IRQ_EN - REG_CTRL] === 32'hA5 && words[REG_GRID_STEP - REG_CTRL] === 32'h3C5A;
      if (served) begin
        expected[REG_IRQ_EN - REG_CTRL] = 32'hA5;
        expected[REG_GRID_STEP - REG_CTRL] = 32'h3C5A;
      end
    end
    if (required && !served)
      report_error($sformatf("%s, after core edge %0d: ignored", what, served_edges));

    foreach (expected[i])
      check_equal($sformatf("%s: register 0x%02x", what, REG_CTRL + i), words[i], expected[i]);
  endtask

  // Frames whose chip select falls in eighths of a core cycle from the release of rst_n to three
  // cycles past the core edge from which a frame is served (+spi_served_edges, counted from the
  // first core edge after the release). The step is 1,086 ps, so that every SPI edge stays on an
  // odd picosecond.
  task automatic run_spi_reset_frame();
    int served_edges = 4;
    int steps;
    bit served;
    longint step_ps;
    longint last_ignored;
    longint first_served;
    void'($value$plusargs("spi_served_edges=%d", served_edges));
    steps = 8 * (served_edges + 3);
    watchdog_ns = 3 * (steps + 1) * 40_000;
    begin_run();
    for (int kind = 0; kind < 3; kind++) begin
      last_ignored = -1;
      first_served = -1;
      for (int step = 0; step <= steps; step++) begin
        step_ps = 2 + step * (core_period_ps / 8 + 1);
        reset_frame(kind, step_ps, served_edges, served);
        if (served && first_served < 0)
          first_served = step_ps;
        if (!served)
          last_ignored = step_ps;
      end
      if (kind != 1)
        $display("%s: last ignored %0.3f cycles after rst_n rose, first served %0.3f cycles after",
                 choose(kind == 0, "read of ID", "write of IRQ_EN and GRID_STEP"),
                 real'(last_ignored) / real'(core_period_ps), real'(first_served) / real'(core_period_ps));
    end
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "ppm_fast": run_ppm(100.0);
      "ppm_slow": run_ppm(-100.0);
      "resets": run_resets();
      "spectrum": run_spectrum();
      "events": run_events();
      "spi": run_spi();
      "restart_end": run_restart_end();
      "start_edge_pop": run_start_edge_pop();
      "full_end_edge": run_full_end_edge();
      "short_trailers": run_short_trailers();
      "restart_trailers": run_restart_trailers();
      "spi_reset_frame": run_spi_reset_frame();
      default: report_error({"unknown test ", test_name});
    endcase
  endtask

  // Pulse rst_n in test mode before the clocks start. The simulator resets a flop only on an
  // edge of its reset net, which a random start can leave low from time zero, and in test mode
  // every asynchronous reset follows rst_n.
  task automatic power_up();
    #1_000;
    rst_n = 0;
    #1_000;
    test_mode = 0;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("run %s", test_name);
    power_up();
    run_test();
    print_stream_figures();
    finish_run();
  end

  // watchdog, in simulated time
  initial begin
    forever begin
      #1_000_000;
      if ($time / 1000 >= watchdog_ns) begin
        report_error($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

endmodule
