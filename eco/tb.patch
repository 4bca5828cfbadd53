--- a/tb/README.rst
+++ b/tb/README.rst
@@ -64,12 +64,26 @@ Runs
      - host reads while the split passes write (the old or the new value in each half), a freeze written during processing that takes effect after it, ``STATUS.FROZEN``, and a frozen spectrum read across a sweep of other data, with ``SPEC_SWEEP``
      - smoke, workload
    * - ``events``
-     - ``sweep_start`` with ``ACQ_EN`` clear and during BIST, BIST start with ``ACQ_EN`` set, during acquisition and during processing, ``sweep_start`` late in processing (11,000 cycles after the last stream word, and while the trailer leaves), ``irq`` under ``IRQ_EN``, clearing ``EVENTS`` bit by bit, a short sweep followed by a full one, a FIFO overflow in a sweep whose ADC clock turns 20% fast (``FIFO_OVERFLOW``, ``irq``), and 67 short sweeps on idle frames, which take the sweep number past 64 in the trailers and ``SWEEP_COUNT``
-     - short_sweep
+     - ``sweep_start`` with ``ACQ_EN`` clear and during BIST, BIST start with ``ACQ_EN`` set, during acquisition and during processing, ``sweep_start`` late in processing (11,000 cycles after the last stream word, and while the trailer leaves), ``irq`` under ``IRQ_EN``, clearing ``EVENTS`` bit by bit, a short sweep followed by a full one, a FIFO overflow in a sweep whose ADC clock turns 20% fast (``FIFO_OVERFLOW``, ``irq``), 67 short sweeps on idle frames, which take the sweep number past 64 in the trailers and ``SWEEP_COUNT``, and then ``SPAN_BAD`` (revision 1.3, see below)
+     - short_sweep, span_bad
    * - ``spi``
      - the first frame after four resets, frames cut at 10 bit counts and followed at once by full ones, a partial word at the end of a burst, unmapped and read-only addresses, and a write whose last bit is followed by ``spi_cs_n`` rising, on 40 core phases
      -
 
+In revision 1.3 every processed sweep's read of ``EVENTS`` must show ``SPAN_BAD`` exactly when the case's span is bad or an earlier one is still pending, ``ID`` reads 0x46534932 and ``IRQ_EN`` resets to 0xFF. The run ``spi`` also writes to the aliases of the writable registers, 0x20 and 0x1000 above each, and none of them may change. The cases are read from the patched copy in ``build/eco_src``. The run ``events`` ends with three steps, in which the sweep of the case ``span_bad`` is played twice:
+
+#. With only ``SPAN_BAD`` enabled, ``irq`` must rise once, after the trailer, and ``EVENTS`` must show ``SWEEP_DONE`` and ``SPAN_BAD`` together. The bench notes the cycle of that rise and the cycles from the last stream word to the trailer. ``irq`` then follows ``IRQ_EN`` bit 7, and a clear is written with its last bit at a fixed phase of the core clock, which gives the cycles from that bit to the fall of ``irq``.
+#. Two short sweeps on idle frames, while ``SPAN`` still shows the bad span, must set ``SHORT_SWEEP`` alone and never raise ``irq``.
+#. A ``sweep_start`` during processing is refused. A clear of ``SPAN_BAD`` is written at the same phase, so that it takes effect in the cycle of the event. ``SWEEP_DONE`` alone is enabled, and ``irq`` must rise in the cycle that step 1 predicts, which confirms the timing, while ``SPAN_BAD`` must stay set.
+
+A sweep of ``short_sweep`` with a good span then sets ``SWEEP_DONE`` and leaves ``SPAN_BAD`` pending. ``CTRL.ADC_RESET`` keeps ``EVENTS`` and ``IRQ_EN``, and ``rst_n`` clears them to 0 and 0xFF.
+
+After a reset, the run ``events`` plays the case ``window_end``, whose ``GAS_WIN1`` ends at point 702, one short of its line, so that a window that runs on finds the deeper point 703 and gives another span.
+
+The run ``resets`` ends with two trials in test mode, where every domain runs on ``clk_core`` and leaves reset with ``rst_n``. In each, a burst write is shifted in on ``spi_mosi`` at one bit a core edge, from the first edge after the release. Its first word writes ``CTRL`` with ``ACQ_EN`` and ``BIST_START``, so ``irq`` must rise with ``BIST_REFUSED``, and its third word clears that event again. An idle sweep then pops on slots only, the FIFO overflows, and ``irq`` must rise. ``rst_n`` is pulsed low inside one low phase of ``clk_core``, after a rise of ``east_clk`` in the first trial and after a fall in the second, and ``irq`` must then stay low for 40 cycles.
+
+``bist_fault`` takes several faults, one a macro, separated by commas. The design's bench configuration adds ``u_wb0:411:7:0:A``, bit 7 of a work bank's port A read path, to the run of ``u_spec0``, and the sign-off configurations of revision 1.3 take the SRAM models from the patched copy.
+
 The design's bench configuration runs ``bist_fault`` with ``+fault=u_rec2:37:5:1``, a cell of a single-port macro, which is found on port A. A fault on the port B read path of a work bank is given as ``+fault=u_wb0:77:12:1:B``.
 
 The run ``restart_end`` is not in the design's bench configuration, which holds the 12 runs that sign-off allows, so ``make signoff`` runs it (``make restart_end``). A ``sweep_start`` is placed so that its frame word is popped 22 cycles after the pop that completes point 1,023, two cycles before that point is written, with two ADC cycles at 36% of the rate to leave two slots empty. The run expects the outcome of a ``sweep_start`` during acquisition (``SHORT_SWEEP``, a short trailer, no transform, and the new sweep acquiring 0.15 ms later). The RTL of the freeze failed it and stayed in processing until the next reset (design review R18). The fixed RTL passes it, and passes it with the frame word four cycles earlier (``make restart_end_early``, ``+slow_cycles=0 +restart_gap=18``). The run checks the placement from its own pop prediction, so it fails if the frame word lands elsewhere.
@@ -107,7 +121,7 @@ Figures
 Models
 ------
 
-``models/`` holds behavioural models of the two SRAM macros, with the kit's ports. A read updates ``A_DOUT`` (and ``B_DOUT``) at the clock edge that samples it, a write with the read enable set passes the written word through, writes obey the bit mask, and the BIST port is used while ``*_BIST_EN`` is 1. The arrays start with random contents. ``+fault=NAME:ADDRESS:BIT:VALUE`` makes a bit stuck in every macro whose instance path contains ``NAME``. A fifth field ``A`` or ``B`` limits a two-port macro's fault to that port's read path.
+``models/`` holds behavioural models of the two SRAM macros, with the kit's ports. A read updates ``A_DOUT`` (and ``B_DOUT``) at the clock edge that samples it, a write with the read enable set passes the written word through, writes obey the bit mask, and the BIST port is used while ``*_BIST_EN`` is 1. The arrays start with random contents. ``+fault=NAME:ADDRESS:BIT:VALUE`` makes a bit stuck in every macro whose instance path contains ``NAME``. A fifth field ``A`` or ``B`` limits a two-port macro's fault to that port's read path. Faults of several macros are separated by commas.
 
 At each falling edge of a port's clock, the models check that port's enable pins on the functional and the BIST side. ``WEN`` and ``REN`` are never high together, neither is high without ``MEN``, and the BIST enables are low while ``BIST_EN`` is low. A violation is reported with ``$error`` and the instance path, for example ``radome_fsi_tb.dut.u_core.u_wb0.u_macro: B_BIST_WEN and B_BIST_REN high together``, at most ten times for each macro. The run then fails, whatever the bench prints last. Verilator stops at the first report, and the four-state simulator goes on to the end and exits with status 1. The check starts after the port's first rising clock edge, because every bench asserts its reset before that edge. Where a bench shifts scan chains, chain data reaches the enable pins, so ``+memory_pins_unchecked`` turns the check off.
 
--- a/tb/checks/xcheck_tb.sv
+++ b/tb/checks/xcheck_tb.sv
@@ -7,7 +7,7 @@ module xcheck_tb;
     localparam real SPI_PERIOD = 50.0;
     localparam int RESET_CYCLES = 8;
     localparam int CHECK_CYCLES = 500;
-    localparam logic [31:0] ID_VALUE = 32'h4653_4931;
+    localparam logic [31:0] ID_VALUE = 32'h4653_4932;
 
     logic        clk_core = 1'b0;
     logic        rst_n = 1'b1;
--- a/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
+++ b/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
@@ -38,6 +38,7 @@ module RM_IHPSG13_1P_512x32_c2_bm_bist (
   initial begin
     string spec;
     string path;
+    string specs[$];
     string fields[$];
     int start;
 
@@ -46,18 +47,31 @@ module RM_IHPSG13_1P_512x32_c2_bm_bist (
     read_data = $urandom;
 
     if ($value$plusargs("fault=%s", spec)) begin
+      // faults of several macros are separated by commas
       start = 0;
       for (int i = 0; i <= spec.len(); i++) begin
-        if (i == spec.len() || spec[i] == ":") begin
-          fields.push_back(spec.substr(start, i - 1));
+        if (i == spec.len() || spec[i] == ",") begin
+          specs.push_back(spec.substr(start, i - 1));
           start = i + 1;
         end
       end
       path = $sformatf("%m");
-      if (fields.size() >= 4 && fields[0].len() > 0 && (fields.size() == 4 || fields[4] == "A")) begin
-        for (int i = 0; i + fields[0].len() <= path.len(); i++) begin
-          if (path.substr(i, i + fields[0].len() - 1) == fields[0])
-            fault_on = 1;
+      foreach (specs[s]) begin
+        if (fault_on)
+          break;
+        fields.delete();
+        start = 0;
+        for (int i = 0; i <= specs[s].len(); i++) begin
+          if (i == specs[s].len() || specs[s][i] == ":") begin
+            fields.push_back(specs[s].substr(start, i - 1));
+            start = i + 1;
+          end
+        end
+        if (fields.size() >= 4 && fields[0].len() > 0 && (fields.size() == 4 || fields[4] == "A")) begin
+          for (int i = 0; i + fields[0].len() <= path.len(); i++) begin
+            if (path.substr(i, i + fields[0].len() - 1) == fields[0])
+              fault_on = 1;
+          end
         end
       end
       if (fault_on) begin
--- a/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv
+++ b/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv
@@ -58,6 +58,7 @@ module RM_IHPSG13_2P_512x32_c2_bm_bist (
   initial begin
     string spec;
     string path;
+    string specs[$];
     string fields[$];
     int start;
 
@@ -67,18 +68,31 @@ module RM_IHPSG13_2P_512x32_c2_bm_bist (
     read_data_b = $urandom;
 
     if ($value$plusargs("fault=%s", spec)) begin
+      // faults of several macros are separated by commas
       start = 0;
       for (int i = 0; i <= spec.len(); i++) begin
-        if (i == spec.len() || spec[i] == ":") begin
-          fields.push_back(spec.substr(start, i - 1));
+        if (i == spec.len() || spec[i] == ",") begin
+          specs.push_back(spec.substr(start, i - 1));
           start = i + 1;
         end
       end
       path = $sformatf("%m");
-      if (fields.size() >= 4 && fields[0].len() > 0) begin
-        for (int i = 0; i + fields[0].len() <= path.len(); i++) begin
-          if (path.substr(i, i + fields[0].len() - 1) == fields[0])
-            fault_on = 1;
+      foreach (specs[s]) begin
+        if (fault_on)
+          break;
+        fields.delete();
+        start = 0;
+        for (int i = 0; i <= specs[s].len(); i++) begin
+          if (i == specs[s].len() || specs[s][i] == ":") begin
+            fields.push_back(specs[s].substr(start, i - 1));
+            start = i + 1;
+          end
+        end
+        if (fields.size() >= 4 && fields[0].len() > 0) begin
+          for (int i = 0; i + fields[0].len() <= path.len(); i++) begin
+            if (path.substr(i, i + fields[0].len() - 1) == fields[0])
+              fault_on = 1;
+          end
         end
       end
       if (fault_on) begin
--- a/tb/radome_fsi_tb.sv
+++ b/tb/radome_fsi_tb.sv
@@ -13,6 +13,8 @@ module radome_fsi_tb;
   localparam int     MAX_RUN_SWEEPS = 80;
   localparam int     MAX_SETTINGS = 8;
   localparam logic [13:0] TRAILER_HEADER = 14'h2000;
+  // the release 1.3 cases, generated into the patched copy, which runs from the repository root
+  localparam string CASE_DIR = "build/eco_src/tests/cases/";
 
   // register map
   localparam int REG_ID = 'h00;
@@ -31,7 +33,7 @@ module radome_fsi_tb;
   localparam int REG_BIST_FAIL = 'h11;
   localparam int SPEC0_BASE = 'h1000;
   localparam int SPEC1_BASE = 'h1200;
-  localparam logic [31:0] CHIP_ID = 32'h4653_4931;
+  localparam logic [31:0] CHIP_ID = 32'h4653_4932;
 
   localparam logic [31:0] CTRL_ACQ_EN = 32'h001;
   localparam logic [31:0] CTRL_FREEZE = 32'h002;
@@ -45,6 +47,9 @@ module radome_fsi_tb;
   localparam logic [31:0] EVENT_SWEEP_REFUSED = 32'h10;
   localparam logic [31:0] EVENT_BIST_REFUSED = 32'h20;
   localparam logic [31:0] EVENT_GRID_ERROR = 32'h40;
+  localparam logic [31:0] EVENT_SPAN_BAD = 32'h80;
+  localparam logic [31:0] EVENTS_ALL = 32'hFF;
+  localparam logic [31:0] IRQ_EN_RESET = 32'hFF;
 
   localparam int STATE_IDLE = 0;
   localparam int STATE_ACQUISITION = 1;
@@ -238,7 +243,7 @@ module radome_fsi_tb;
     logic [47:0] settings [MAX_SETTINGS];
 
     index = case_total;
-    directory = {"tests/cases/", name, "/"};
+    directory = {CASE_DIR, name, "/"};
     file = $fopen({directory, "case.txt"}, "r");
     if (file == 0) begin
       report_error({"cannot open ", directory, "case.txt"});
@@ -492,8 +497,10 @@ module radome_fsi_tb;
   int     run_words [MAX_RUN_SWEEPS];
   longint run_first_point_edge [MAX_RUN_SWEEPS];
   longint run_last_word_edge [MAX_RUN_SWEEPS];
+  longint run_trailer_edge [MAX_RUN_SWEEPS];
   int     sweeps_started = 0;
   bit     freeze_effective = 0;
+  bit     span_bad_pending = 0;
   int     spec_sweep_expected = 0;
   int     spec_source = -1;
 
@@ -679,6 +686,7 @@ module radome_fsi_tb;
       end
     end
     $display("sweep %0d: %0d points and trailer at %0d ns", run_number[monitor_run], points, $time / 1000);
+    run_trailer_edge[monitor_run] = cycle;
     run_done[monitor_run] = 1;
     monitor_run++;
   endtask
@@ -734,6 +742,19 @@ module radome_fsi_tb;
     end
   end
 
+  // core edges that launched the latest irq changes
+  longint irq_rise_edge = -1;
+  longint irq_fall_edge = -1;
+  int     irq_rises = 0;
+
+  always @(posedge irq) begin
+    irq_rise_edge = now_edge();
+    irq_rises++;
+  end
+
+  always @(negedge irq)
+    irq_fall_edge = now_edge();
+
   // bist_fail is high only together with bist_done
   always @(negedge clk_core) begin
     if (monitor_on && rst_n === 1'b1 && bist_fail === 1'b1 && bist_done !== 1'b1)
@@ -934,6 +955,7 @@ module radome_fsi_tb;
     abandon_running_sweeps();
     sweeps_started = 0;
     freeze_effective = 0;
+    span_bad_pending = 0;
     spec_sweep_expected = 0;
     spec_source = -1;
   endtask
@@ -992,8 +1014,13 @@ module radome_fsi_tb;
     reg_read(REG_EVENTS, value);
     if (!value[0])
       report_error($sformatf("EVENTS.SWEEP_DONE clear after sweep %0d", run_number[run]));
+    if (value[7] !== (result_words[5 * processed][31] | span_bad_pending))
+      report_error($sformatf("EVENTS.SPAN_BAD %0d after sweep %0d, whose span is %s", value[7], run_number[run],
+                             result_words[5 * processed][31] ? "bad" : span_bad_pending ? "good, with SPAN_BAD pending" : "good"));
     if (value & (EVENT_FIFO_OVERFLOW | EVENT_GRID_ERROR))
       report_error($sformatf("EVENTS 0x%02x after sweep %0d", value, run_number[run]));
+    if (result_words[5 * processed][31])
+      span_bad_pending = 1;
     reg_write(REG_EVENTS, EVENT_SWEEP_DONE);
   endtask
 
@@ -1169,7 +1196,7 @@ module radome_fsi_tb;
       report_error("irq low with BIST_END pending");
     expect_reg(REG_CTRL, 0, '1);
     expect_spectrum_cleared();
-    reg_write(REG_EVENTS, 32'h7F);
+    reg_write(REG_EVENTS, EVENTS_ALL);
     expect_reg(REG_EVENTS, 0, '1);
     if (irq !== 1'b0)
       report_error("irq high with no event pending");
@@ -1184,15 +1211,18 @@ module radome_fsi_tb;
       report_error($sformatf("BIST run of %0d cycles exceeds 20,000", cycles));
   endtask
 
-  // BIST with a stuck cell from +fault=<instance>:<address>:<bit>:<value>[:A|:B]
+  // BIST with stuck cells from +fault=<instance>:<address>:<bit>:<value>[:A|:B], one a macro,
+  // several separated by commas
   task automatic run_bist_fault();
     string spec;
+    string specs [$];
     string fields [$];
     string names [8];
     int start;
     int macro;
     int address;
     int port;
+    logic [7:0] failed;
     longint cycles;
     logic [31:0] expected [8];
     watchdog_ns = 1_000_000;
@@ -1203,34 +1233,46 @@ module radome_fsi_tb;
     end
     start = 0;
     for (int i = 0; i <= spec.len(); i++) begin
-      if (i == spec.len() || spec[i] == ":") begin
-        fields.push_back(spec.substr(start, i - 1));
+      if (i == spec.len() || spec[i] == ",") begin
+        specs.push_back(spec.substr(start, i - 1));
         start = i + 1;
       end
     end
-    macro = -1;
-    foreach (names[m])
-      if (fields[0] == names[m])
-        macro = m;
-    if (macro < 0 || fields.size() < 4) begin
-      report_error({"cannot read +fault=", spec});
-      return;
-    end
-    address = fields[1].atoi();
-    port = fields.size() > 4 && fields[4] == "B" ? 1 : 0;
     foreach (expected[m])
       expected[m] = 0;
-    expected[macro] = 32'h8000_0000 | (port << 9) | address;
+    failed = 0;
+    foreach (specs[s]) begin
+      fields.delete();
+      start = 0;
+      for (int i = 0; i <= specs[s].len(); i++) begin
+        if (i == specs[s].len() || specs[s][i] == ":") begin
+          fields.push_back(specs[s].substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+      macro = -1;
+      foreach (names[m])
+        if (fields[0] == names[m])
+          macro = m;
+      if (macro < 0 || fields.size() < 4 || failed[macro]) begin
+        report_error({"cannot read +fault=", spec});
+        return;
+      end
+      address = fields[1].atoi();
+      port = fields.size() > 4 && fields[4] == "B" ? 1 : 0;
+      expected[macro] = 32'h8000_0000 | (port << 9) | address;
+      failed[macro] = 1;
+    end
 
     begin_run();
     run_bist_once(cycles);
-    check_bist_registers(8'(1 << macro), expected);
+    check_bist_registers(failed, expected);
     expect_reg(REG_EVENTS, EVENT_BIST_END, '1);
 
     // a second run lowers bist_fail with bist_done at its start, and finds the same cell
     reg_write(REG_EVENTS, EVENT_BIST_END);
     run_bist_once(cycles);
-    check_bist_registers(8'(1 << macro), expected);
+    check_bist_registers(failed, expected);
     $display("FIGURE bist_cycles %0d", cycles);
   endtask
 
@@ -1274,7 +1316,7 @@ module radome_fsi_tb;
     foreach (expected[i])
       expected[i] = 0;
     expected[REG_ID] = CHIP_ID;
-    expected[REG_IRQ_EN] = 32'h7F;
+    expected[REG_IRQ_EN] = IRQ_EN_RESET;
     expected[REG_GRID_STEP] = 32'h4000;
     expected[REG_GAS_WIN0] = 32'h00C8_0064;
     expected[REG_GAS_WIN1] = 32'h00C8_0258;
@@ -1334,6 +1376,100 @@ module radome_fsi_tb;
     expect_reg(REG_ID, CHIP_ID, '1);
   endtask
 
+  // a burst write shifted in on clk_core, one bit a rising edge from the edge after a release
+  task automatic test_mode_write(input int address, input logic [31:0] words [$]);
+    bit bits [$];
+    bits.push_back(0);
+    for (int i = 14; i >= 0; i--)
+      bits.push_back(address[i]);
+    foreach (words[w])
+      for (int i = 31; i >= 0; i--)
+        bits.push_back(words[w][i]);
+    foreach (bits[i]) begin
+      spi_mosi = bits[i];
+      @(posedge clk_core);
+      @(negedge clk_core);
+      #1;
+    end
+    spi_mosi = 0;
+  endtask
+
+  // In test mode the SPI and ADC domains run on clk_core, and their resets follow rst_n. A frame
+  // shifted in on clk_core writes the registers, and a FIFO that overflows in an idle sweep leaves
+  // no event behind a reset. The tester changes rst_n only while clk_core is low, so each reset
+  // lies inside one low phase, in one trial after a rise of east_clk and in the other after a fall.
+  task automatic check_test_mode_domains();
+    logic [31:0] burst [$];
+    int late;
+    burst = '{CTRL_ACQ_EN | CTRL_BIST_START, 0, EVENT_BIST_REFUSED, IRQ_EN_RESET, 32'h4000,
+              32'h00C8_0064, 32'h00C8_0258, 32'h01F4_0004, 32'h1000};
+    play_idle();
+    @(negedge clk_core);
+    assert_reset();
+    repeat (2) @(posedge clk_core);
+    test_mode = 1;
+    for (int trial = 0; trial < 2; trial++) begin
+      @(negedge clk_core);
+      #1;
+      rst_n = 0;
+      #(core_half_ps / 2);
+      rst_n = 1;
+
+      // BIST start with ACQ_EN set, refused, then BIST_REFUSED cleared; words 0 and 2 end at edges 48 and 112
+      fork
+        test_mode_write(REG_CTRL, burst);
+        begin
+          repeat (48) @(negedge clk_core);
+          if (irq !== 1'b0)
+            report_error("irq high in test mode before the refused BIST start was written");
+          repeat (16) @(negedge clk_core);
+          if (irq !== 1'b1)
+            report_error("irq low after a BIST start with ACQ_EN set, written on clk_core in test mode");
+          repeat (64) @(negedge clk_core);
+          if (irq !== 1'b0)
+            report_error("irq high after BIST_REFUSED was cleared in test mode");
+        end
+      join
+
+      // an idle sweep pops on slots only, so the FIFO overflows
+      #1_000;
+      sweep_start = 1;
+      repeat (8) @(posedge clk_core);
+      sweep_start = 0;
+      repeat (200) @(posedge clk_core);
+      if (irq !== 1'b1)
+        report_error("irq low after an idle sweep in test mode, whose FIFO must overflow");
+
+      do begin
+        @(posedge clk_core);
+        #1;
+      end while (east_clk !== 1'(trial == 0));
+      @(negedge clk_core);
+      #1;
+      rst_n = 0;
+      #(core_half_ps / 2);
+      rst_n = 1;
+      late = 0;
+      repeat (40) begin
+        @(negedge clk_core);
+        if (irq !== 1'b0)
+          late++;
+      end
+      if (late > 0)
+        report_error($sformatf("irq high for %0d of 40 cycles after a reset in test mode that met a FIFO overflow, east_clk %0d",
+                               late, trial == 0));
+    end
+
+    // back to functional operation
+    @(negedge clk_core);
+    assert_reset();
+    test_mode = 0;
+    repeat (3) @(posedge clk_core);
+    release_reset();
+    expect_reg(REG_ID, CHIP_ID, '1);
+    expect_reg(REG_EVENTS, 0, '1);
+  endtask
+
   task automatic run_resets();
     logic [31:0] value;
     logic [31:0] words [$];
@@ -1383,7 +1519,7 @@ module radome_fsi_tb;
     one.delete();
     one.push_back(32'h15);
     spi_frame(0, REG_IRQ_EN, one, 0, none, -1, spi_cs_rise_ps);
-    expect_reg(REG_IRQ_EN, 32'h7F, '1);
+    expect_reg(REG_IRQ_EN, IRQ_EN_RESET, '1);
     expect_reg(REG_ID, CHIP_ID, '1);
 
     // rst_n inside the first word of a burst write: the port ignores the rest of the frame
@@ -1411,10 +1547,10 @@ module radome_fsi_tb;
         chip_reset(10);
       end
     join
-    check_equal("IRQ_EN read before rst_n", words[0], 32'h7F);
+    check_equal("IRQ_EN read before rst_n", words[0], IRQ_EN_RESET);
     for (int i = 2; i < 5; i++)
       check_equal($sformatf("word %0d of a read cut by rst_n", i), words[i], 0);
-    expect_reg(REG_IRQ_EN, 32'h7F, '1);
+    expect_reg(REG_IRQ_EN, IRQ_EN_RESET, '1);
     measure_slot_parity();
     align_adc_phase();
 
@@ -1436,7 +1572,7 @@ module radome_fsi_tb;
     burst_read(REG_SPAN, 5, words);
     foreach (words[i])
       check_equal($sformatf("result register 0x%02x after a short sweep", REG_SPAN + i), words[i], 0);
-    reg_write(REG_EVENTS, 32'h7F);
+    reg_write(REG_EVENTS, EVENTS_ALL);
     expect_state(STATE_IDLE);
     pulse_sweep_start();
     #2_000_000;
@@ -1461,7 +1597,7 @@ module radome_fsi_tb;
     one.delete();
     one.push_back(32'h0000_0055);
     spi_frame(0, REG_IRQ_EN, one, 0, none, 16 + 13, spi_cs_rise_ps);
-    expect_reg(REG_IRQ_EN, 32'h7F, '1);
+    expect_reg(REG_IRQ_EN, IRQ_EN_RESET, '1);
     spi_frame(1, REG_ID, none, 1, words, 24 + 9, spi_cs_rise_ps);
     expect_reg(REG_ID, CHIP_ID, '1);
     reg_write(REG_IRQ_EN, 32'h55);
@@ -1471,6 +1607,7 @@ module radome_fsi_tb;
     check_results(run);
 
     check_test_mode_reset();
+    check_test_mode_domains();
   endtask
 
   // old or new in each half of a spectrum word read while the split pass writes it
@@ -1503,7 +1640,7 @@ module radome_fsi_tb;
     // BIST leaves the buffers cleared, so the old contents are known
     run_bist_once(cycles);
     check_bist_registers(8'h00, clean);
-    reg_write(REG_EVENTS, 32'h7F);
+    reg_write(REG_EVENTS, EVENTS_ALL);
 
     configure_case(0);
     play_case(0);
@@ -1558,11 +1695,14 @@ module radome_fsi_tb;
     logic [31:0] clean [8];
     logic [31:0] value;
     int first_run;
-    watchdog_ns = 2_500_000;
+    watchdog_ns = 4_000_000;
     foreach (clean[m])
       clean[m] = 0;
     load_case("short_sweep");
+    load_case("span_bad");
+    load_case("window_end");
     begin_run();
+    expect_reg(REG_IRQ_EN, IRQ_EN_RESET, '1);
 
     // sweep_start with acquisition disabled is ignored
     pulse_sweep_start();
@@ -1580,7 +1720,7 @@ module radome_fsi_tb;
       report_error("bist_done high after a refused start");
 
     // sweep_start during BIST is refused, even with acquisition enabled again
-    reg_write(REG_EVENTS, 32'h7F);
+    reg_write(REG_EVENTS, EVENTS_ALL);
     reg_write(REG_CTRL, CTRL_BIST_START);
     expect_state(STATE_BIST);
     reg_write(REG_CTRL, CTRL_ACQ_EN);
@@ -1690,7 +1830,7 @@ module radome_fsi_tb;
 
     // short sweeps on idle frames carry the sweep count past 64 in their trailers
     play_idle();
-    reg_write(REG_EVENTS, 32'h7F);
+    reg_write(REG_EVENTS, EVENTS_ALL);
     reg_write(REG_CTRL, CTRL_ACQ_EN);
     while (sweeps_started < 70)
       start_idle_sweep();
@@ -1699,6 +1839,159 @@ module radome_fsi_tb;
     expect_reg(REG_SWEEP_COUNT, sweeps_started, '1);
     expect_reg(REG_EVENTS, EVENT_SHORT_SWEEP, '1);
     expect_state(STATE_IDLE);
+
+    run_span_bad_events();
+    run_window_end();
+  endtask
+
+  // GAS_WIN1 ends one point short of its line, whose deeper minimum must stay out of the span
+  task automatic run_window_end();
+    int run;
+    measure_slot_parity();
+    align_adc_phase();
+    configure_case(2);
+    play_case(2);
+    run = run_total;
+    start_sweep(case_sweep_first[2]);
+    wait_run(run);
+    check_results(run);
+  endtask
+
+  // SPAN_BAD on the sweeps of the case span_bad, whose second gas line is found before the first
+  task automatic run_span_bad_events();
+    logic [31:0] value;
+    logic [31:0] bad_span;
+    int     index;
+    int     run;
+    int     rises;
+    longint processing_cycles;
+    longint event_offset;
+    longint clear_cycles;
+    longint event_edge;
+    longint last_rise;
+    longint write_phase_ps = 3_001;
+    index = case_sweep_first[1];
+    bad_span = result_words[5 * sweep_processed[index]];
+    if (!bad_span[31])
+      report_error("bench: the case span_bad has a good span");
+
+    // the overflow run moved the ADC phase
+    align_adc_phase();
+    configure_case(1);
+    reg_write(REG_EVENTS, EVENTS_ALL);
+    reg_write(REG_IRQ_EN, EVENT_SPAN_BAD);
+    expect_reg(REG_IRQ_EN, EVENT_SPAN_BAD, '1);
+
+    // SPAN_BAD alone raises irq, in a cycle that the next sweep is timed from
+    play_case(1);
+    run = run_total;
+    start_sweep(index);
+    wait (run_words[run] >= 5);
+    if (irq !== 1'b0)
+      report_error("irq high during a sweep with only SPAN_BAD enabled");
+    rises = irq_rises;
+    wait_run(run);
+    #100_000;
+    if (irq !== 1'b1 || irq_rises != rises + 1)
+      report_error($sformatf("irq %b after a bad span with only SPAN_BAD enabled, %0d rises", irq, irq_rises - rises));
+    processing_cycles = run_trailer_edge[run] - run_last_word_edge[run];
+    event_offset = irq_rise_edge - run_trailer_edge[run];
+    $display("SPAN_BAD raised irq %0d cycles after the trailer's last word", event_offset);
+    check_results(run);
+
+    // irq under IRQ_EN bit 7, with SPAN_BAD alone pending
+    expect_reg(REG_EVENTS, EVENT_SPAN_BAD, '1);
+    reg_write(REG_IRQ_EN, EVENTS_ALL & ~EVENT_SPAN_BAD);
+    #100_000;
+    if (irq !== 1'b0)
+      report_error("irq high with SPAN_BAD pending and IRQ_EN bit 7 clear");
+    reg_write(REG_IRQ_EN, EVENTS_ALL);
+    #100_000;
+    if (irq !== 1'b1)
+      report_error("irq low with SPAN_BAD pending and every event enabled");
+    reg_write(REG_IRQ_EN, EVENT_SPAN_BAD);
+    expect_reg(REG_IRQ_EN, EVENT_SPAN_BAD, '1);
+
+    // a clear, whose write is timed as the one below it
+    last_rise = CORE_START_PS + (now_edge() + 600) * core_period_ps + write_phase_ps;
+    timed_write(REG_EVENTS, EVENT_SPAN_BAD, last_rise);
+    #100_000;
+    if (irq !== 1'b0)
+      report_error("irq high after SPAN_BAD was cleared");
+    clear_cycles = irq_fall_edge - first_edge_after(last_rise);
+    $display("a clear of SPAN_BAD lowered irq %0d cycles after the write's last bit", clear_cycles);
+    span_bad_pending = 0;
+    expect_reg(REG_EVENTS, 0, '1);
+
+    // short sweeps leave SPAN_BAD clear, although SPAN still holds the bad span
+    play_idle();
+    rises = irq_rises;
+    reg_write(REG_CTRL, CTRL_ACQ_EN);
+    start_idle_sweep();
+    start_idle_sweep();
+    reg_write(REG_CTRL, 0);
+    wait_run(run_total - 1);
+    #200_000;
+    expect_reg(REG_EVENTS, EVENT_SHORT_SWEEP, '1);
+    expect_reg(REG_SPAN, bad_span, '1);
+    if (irq_rises != rises)
+      report_error("irq rose for short sweeps with only SPAN_BAD enabled");
+    reg_write(REG_EVENTS, EVENT_SHORT_SWEEP);
+
+    // A refused start during processing, then a clear of SPAN_BAD that takes effect in the cycle
+    // of the event. SWEEP_DONE raises irq, so the bench sees that cycle.
+    reg_write(REG_IRQ_EN, EVENT_SWEEP_DONE);
+    reg_write(REG_CTRL, CTRL_ACQ_EN);
+    play_from(sweep_frame0[index] - 8);
+    run = run_total;
+    start_sweep(index);
+    wait (run_words[run] == 5 * sweep_points[index]);
+    wait_state(STATE_PROCESSING, 200);
+    pulse_sweep_start();
+    #200_000;
+    expect_state(STATE_PROCESSING);
+    expect_reg(REG_EVENTS, EVENT_SWEEP_REFUSED, '1);
+    reg_write(REG_EVENTS, EVENT_SWEEP_REFUSED);
+    event_edge = run_last_word_edge[run] + processing_cycles + event_offset;
+    last_rise = CORE_START_PS + (event_edge - clear_cycles - 1) * core_period_ps + write_phase_ps;
+    timed_write(REG_EVENTS, EVENT_SPAN_BAD, last_rise);
+    wait_run(run);
+    #100_000;
+    if (run_trailer_edge[run] - run_last_word_edge[run] != processing_cycles)
+      report_error($sformatf("bench: the trailer left %0d cycles after the last stream word, not %0d as before",
+                             run_trailer_edge[run] - run_last_word_edge[run], processing_cycles));
+    if (irq !== 1'b1 || irq_rise_edge != event_edge)
+      report_error($sformatf("irq %b, rose at edge %0d for SWEEP_DONE; SPAN_BAD raised it %0d cycles after the trailer, at edge %0d",
+                             irq, irq_rise_edge, event_offset, event_edge));
+    reg_read(REG_EVENTS, value);
+    if (value !== (EVENT_SWEEP_DONE | EVENT_SPAN_BAD))
+      report_error($sformatf("EVENTS 0x%02x after a clear of SPAN_BAD in the cycle of its event, expected 0x%02x",
+                             value, EVENT_SWEEP_DONE | EVENT_SPAN_BAD));
+    check_results(run);
+
+    // a good span sets SWEEP_DONE and leaves SPAN_BAD pending
+    configure_case(0);
+    play_from(sweep_frame0[case_sweep_first[0] + 1] - 8);
+    run = run_total;
+    start_sweep(case_sweep_first[0] + 1);
+    wait_run(run);
+    check_results(run);
+    expect_reg(REG_EVENTS, EVENT_SPAN_BAD, '1);
+
+    // ADC_RESET keeps EVENTS and IRQ_EN, rst_n clears both
+    reg_write(REG_IRQ_EN, EVENT_SPAN_BAD);
+    reg_write(REG_CTRL, CTRL_ADC_RESET);
+    hold_adc_domain();
+    #100_000;
+    expect_reg(REG_EVENTS, EVENT_SPAN_BAD, '1);
+    expect_reg(REG_IRQ_EN, EVENT_SPAN_BAD, '1);
+    if (irq !== 1'b1)
+      report_error("irq low with SPAN_BAD pending and enabled during ADC_RESET");
+    chip_reset(10);
+    expect_reg(REG_EVENTS, 0, '1);
+    expect_reg(REG_IRQ_EN, IRQ_EN_RESET, '1);
+    if (irq !== 1'b0)
+      report_error("irq high after reset");
   endtask
 
   task automatic run_spi();
@@ -1753,6 +2046,26 @@ module radome_fsi_tb;
     foreach (words[i])
       check_equal($sformatf("word 0x%04x", 16'h001E + i), words[i], 0);
 
+    // Writes to the aliases of the writable registers, above the register block and in the
+    // spectrum buffers, change none of them. The port keeps the last write's address and data
+    // after the write, so a register written outside a write would take the alias's data.
+    begin
+      int          writable [7];
+      logic [31:0] held [7];
+      logic [31:0] alias_data [7];
+      writable = '{REG_CTRL, REG_IRQ_EN, REG_GRID_STEP, REG_GAS_WIN0, REG_GAS_WIN1, REG_PEAK_WIN, REG_SCALE};
+      held = '{0, IRQ_EN_RESET, 32'h4000, 32'h00C8_0064, 32'h00C8_0258, 32'h01F4_0004, 32'h123};
+      alias_data = '{CTRL_FREEZE, 32'h5A, 32'h1357, 32'h0011_0022, 32'h0033_0044, 32'h0055_0066, 32'h0777};
+      foreach (writable[i]) begin
+        reg_write(16'h0020 + writable[i], alias_data[i]);
+        reg_write(SPEC0_BASE + writable[i], alias_data[i]);
+      end
+      burst_read(REG_CTRL, REG_SCALE - REG_CTRL + 1, words);
+      foreach (writable[i])
+        check_equal($sformatf("register 0x%02x after writes to its aliases", writable[i]),
+                    words[writable[i] - REG_CTRL], held[i]);
+    end
+
     // register reads back to back at 20 MHz
     burst_read(REG_ID, 32, words);
     check_equal("ID in a burst", words[REG_ID], CHIP_ID);
@@ -1761,7 +2074,7 @@ module radome_fsi_tb;
       reg_read(REG_ID, value);
       check_equal("ID read back to back", value, CHIP_ID);
       reg_read(REG_IRQ_EN, value);
-      check_equal("IRQ_EN read back to back", value, 32'h7F);
+      check_equal("IRQ_EN read back to back", value, IRQ_EN_RESET);
     end
 
     // a write whose last bit is followed at once by spi_cs_n rising, over the core phases
--- a/tb/unit/reg_file_tb.sv
+++ b/tb/unit/reg_file_tb.sv
@@ -228,11 +228,11 @@ module reg_file_tb;
         next_cycle();
 
         // reset values
-        expect_reg(15'h00, 32'h4653_4931, "ID");
+        expect_reg(15'h00, 32'h4653_4932, "ID");
         expect_reg(15'h01, 32'h0, "CTRL");
         expect_reg(15'h02, 32'h0, "STATUS");
         expect_reg(15'h03, 32'h0, "EVENTS");
-        expect_reg(15'h04, 32'h7f, "IRQ_EN");
+        expect_reg(15'h04, 32'hff, "IRQ_EN");
         expect_reg(15'h05, 32'h4000, "GRID_STEP");
         expect_reg(15'h06, 32'h00c8_0064, "GAS_WIN0");
         expect_reg(15'h07, 32'h00c8_0258, "GAS_WIN1");
@@ -258,7 +258,7 @@ module reg_file_tb;
             fail_check("CTRL FREEZE alone");
         end
         write_reg(15'h04, 32'hffff_ffaa);
-        expect_reg(15'h04, 32'h2a, "IRQ_EN written");
+        expect_reg(15'h04, 32'haa, "IRQ_EN written");
         write_reg(15'h05, 32'hdead_beef);
         expect_reg(15'h05, 32'h0000_beef, "GRID_STEP written");
         write_reg(15'h06, 32'hffff_ffff);
@@ -285,10 +285,10 @@ module reg_file_tb;
         write_reg(15'h1001, 32'hffff_ffff);
         write_reg(15'h7fe4, 32'hffff_ffff);
         write_reg(15'h0fe1, 32'hffff_ffff);
-        expect_reg(15'h00, 32'h4653_4931, "ID after writes");
+        expect_reg(15'h00, 32'h4653_4932, "ID after writes");
         expect_reg(15'h02, 32'h0, "STATUS after writes");
         expect_reg(15'h01, 32'h2, "CTRL after stray writes");
-        expect_reg(15'h04, 32'h2a, "IRQ_EN after stray writes");
+        expect_reg(15'h04, 32'haa, "IRQ_EN after stray writes");
         for (i = 15'h0a; i < 15'h20; i = i + 1) begin
             expect_reg(i[14:0], 32'h0, "status register after writes");
         end
@@ -348,7 +348,8 @@ module reg_file_tb;
         end
 
         // events: set, interrupt, clear by writing 1, set wins over a clear
-        write_reg(15'h04, 32'h7f);
+        span_bad = 1'b0;
+        write_reg(15'h04, 32'hff);
         for (i = 0; i < 7; i = i + 1) begin
             events_in = 7'd1 << i;
             next_cycle();
@@ -394,6 +395,72 @@ module reg_file_tb;
             fail_check("irq with no event");
         end
 
+        // SPAN_BAD comes with SWEEP_DONE while the span is bad, and with no other event
+        write_reg(15'h04, 32'h80);
+        span_bad = 1'b1;
+        events_in = 7'h7e;
+        next_cycle();
+        events_in = 7'd0;
+        repeat (2) next_cycle();
+        if (irq) begin
+            fail_check("irq for SPAN_BAD without SWEEP_DONE");
+        end
+        expect_reg(15'h03, 32'h7e, "EVENTS with a bad span and no SWEEP_DONE");
+        write_reg(15'h03, 32'hff);
+        events_in = 7'h01;
+        next_cycle();
+        events_in = 7'd0;
+        span_bad = 1'b0;
+        next_cycle();
+        if (!irq) begin
+            fail_check("no irq for SPAN_BAD");
+        end
+        expect_reg(15'h03, 32'h81, "SWEEP_DONE with a bad span");
+        write_reg(15'h04, 32'h7f);
+        next_cycle();
+        if (!irq) begin
+            fail_check("no irq for SWEEP_DONE with SPAN_BAD");
+        end
+        write_reg(15'h03, 32'h01);
+        next_cycle();
+        if (irq) begin
+            fail_check("irq for SPAN_BAD with IRQ_EN bit 7 clear");
+        end
+        expect_reg(15'h03, 32'h80, "SPAN_BAD left pending");
+        events_in = 7'h01;
+        next_cycle();
+        events_in = 7'd0;
+        expect_reg(15'h03, 32'h81, "SPAN_BAD kept by a good span");
+        write_reg(15'h04, 32'h80);
+        write_reg(15'h03, 32'h01);
+        next_cycle();
+        if (!irq) begin
+            fail_check("no irq for a pending SPAN_BAD");
+        end
+        write_reg(15'h03, 32'h80);
+        if (!irq) begin
+            fail_check("irq fell in the cycle of the clear");
+        end
+        next_cycle();
+        if (irq) begin
+            fail_check("irq stays after clearing SPAN_BAD");
+        end
+        expect_reg(15'h03, 32'h0, "SPAN_BAD cleared");
+        span_bad = 1'b1;
+        events_in = 7'h01;
+        wr_valid = 1'b1;
+        wr_addr = 15'h03;
+        wr_data = 32'h0000_0080;
+        next_cycle();
+        wr_valid = 1'b0;
+        events_in = 7'd0;
+        span_bad = 1'b0;
+        expect_reg(15'h03, 32'h81, "SPAN_BAD set in the cycle of its clear");
+        span_bad = 1'b1;
+        write_reg(15'h03, 32'hff);
+        expect_reg(15'h03, 32'h0, "EVENTS cleared with a bad span held");
+        span_bad = 1'b0;
+
         // spectrum reads go to the host port, but not during BIST
         state = 2'd0;
         for (i = 0; i < 40; i = i + 1) begin
@@ -416,12 +483,26 @@ module reg_file_tb;
             fail_check($sformatf("%0d acknowledges for %0d reads", acks, requests));
         end
 
-        // reset returns every register
+        // reset returns every register, and clears a pending SPAN_BAD
+        span_bad = 1'b1;
+        events_in = 7'h01;
+        next_cycle();
+        events_in = 7'd0;
+        span_bad = 1'b0;
+        write_reg(15'h04, 32'h80);
+        next_cycle();
+        if (!irq) begin
+            fail_check("no irq for SPAN_BAD before reset");
+        end
         rst_n = 1'b0;
         next_cycle();
         rst_n = 1'b1;
         next_cycle();
-        expect_reg(15'h04, 32'h7f, "IRQ_EN after reset");
+        expect_reg(15'h03, 32'h0, "EVENTS after reset");
+        if (irq) begin
+            fail_check("irq after reset");
+        end
+        expect_reg(15'h04, 32'hff, "IRQ_EN after reset");
         expect_reg(15'h05, 32'h4000, "GRID_STEP after reset");
         expect_reg(15'h01, 32'h0, "CTRL after reset");
 
