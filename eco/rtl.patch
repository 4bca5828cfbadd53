--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -89,7 +89,7 @@
     localparam [4:0] ADDR_BIST_ADDR6  = 5'h18;
     localparam [4:0] ADDR_BIST_ADDR7  = 5'h19;
 
-    localparam [31:0] CHIP_ID = 32'h4653_4931;
+    localparam [31:0] CHIP_ID = 32'h4653_4932;
     localparam [1:0] STATE_BIST = 2'd3;
 
     wire write_register = wr_valid & (wr_addr[14:5] == 10'd0);
@@ -97,7 +97,7 @@
 
     // control and configuration
     reg [2:0] ctrl;
-    reg [6:0] irq_en;
+    reg [7:0] irq_en;
 
     assign acq_en = ctrl[0];
     assign freeze_req = ctrl[1];
@@ -107,7 +107,7 @@
         if (!rst_n) begin
             ctrl <= 3'd0;
             bist_start_req <= 1'b0;
-            irq_en <= 7'h7f;
+            irq_en <= 8'hff;
             grid_step <= 16'h4000;
             gas_win0_first <= 10'd100;
             gas_win0_len <= 10'd200;
@@ -124,7 +124,7 @@
                         ctrl <= wr_data[2:0];
                     end
                     ADDR_IRQ_EN: begin
-                        irq_en <= wr_data[6:0];
+                        irq_en <= wr_data[7:0];
                     end
                     ADDR_GRID_STEP: begin
                         grid_step <= wr_data[15:0];
@@ -152,15 +152,17 @@
     end
 
     // events, a new event wins over a clear in the same cycle
-    wire [6:0] event_set = {evt_grid_error, evt_bist_refused, evt_sweep_refused, evt_short_sweep,
+    // span_bad still holds the flag of the sweep whose trailer has just gone out
+    wire evt_span_bad = evt_sweep_done & span_bad;
+    wire [7:0] event_set = {evt_span_bad, evt_grid_error, evt_bist_refused, evt_sweep_refused, evt_short_sweep,
                             evt_fifo_overflow, evt_bist_end, evt_sweep_done};
-    wire [6:0] event_clear = (write_register & (write_index == ADDR_EVENTS)) ? wr_data[6:0] : 7'd0;
+    wire [7:0] event_clear = (write_register & (write_index == ADDR_EVENTS)) ? wr_data[7:0] : 8'd0;
 
-    reg [6:0] events;
+    reg [7:0] events;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            events <= 7'd0;
+            events <= 8'd0;
             irq <= 1'b0;
         end else begin
             events <= (events & ~event_clear) | event_set;
@@ -176,8 +178,8 @@
             ADDR_ID:          register_value = CHIP_ID;
             ADDR_CTRL:        register_value = {29'd0, ctrl};
             ADDR_STATUS:      register_value = {24'd0, dist_valid, bist_fail, bist_done, frozen, 2'd0, state};
-            ADDR_EVENTS:      register_value = {25'd0, events};
-            ADDR_IRQ_EN:      register_value = {25'd0, irq_en};
+            ADDR_EVENTS:      register_value = {24'd0, events};
+            ADDR_IRQ_EN:      register_value = {24'd0, irq_en};
             ADDR_GRID_STEP:   register_value = {16'd0, grid_step};
             ADDR_GAS_WIN0:    register_value = {6'd0, gas_win0_len, 6'd0, gas_win0_first};
             ADDR_GAS_WIN1:    register_value = {6'd0, gas_win1_len, 6'd0, gas_win1_first};
