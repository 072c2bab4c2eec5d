--- a/rtl/xtc_ahb.sv
+++ b/rtl/xtc_ahb.sv
@@ -36,8 +36,8 @@
   // "XTC1"
   localparam logic [31:0] ID_VALUE = 32'h5854_4331;
 
-  // Revision A0
-  localparam logic [7:0] REVISION_VALUE = 8'hA0;
+  // Revision A1
+  localparam logic [7:0] REVISION_VALUE = 8'hA1;
 
   localparam logic [2:0] REG_ID = 3'd0;
   localparam logic [2:0] REG_CTRL = 3'd1;
@@ -45,6 +45,7 @@
   localparam logic [2:0] REG_STATUS = 3'd3;
   localparam logic [2:0] REG_IRQ_STATUS = 3'd4;
   localparam logic [2:0] REG_IRQ_ENABLE = 3'd5;
+  localparam logic [2:0] REG_IRQ_SET = 3'd6;
   localparam logic [2:0] REG_REVISION = 3'd7;
 
   typedef enum logic [2:0] {
@@ -87,14 +88,16 @@
   logic        write_thresh;
   logic        write_irq_status;
   logic        write_irq_enable;
+  logic        write_irq_set;
   logic [1:0]  irq_clear;
+  logic [1:0]  irq_set;
   logic [31:0] register_data;
   logic [7:0]  revision;
 
   // Decode the address phase
   assign take = hsel && hready && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ);
   assign word_access = hsize == 3'b010 && haddr[1:0] == 2'b00;
-  assign fabric_hit = haddr[15:5] == 11'd0 && (haddr[4:2] <= REG_IRQ_ENABLE || haddr[4:2] == REG_REVISION);
+  assign fabric_hit = haddr[15:5] == 11'd0;
   assign counter_hit = haddr[15:4] == 12'h002 && haddr[3:2] != 2'b11;
   assign window_hit = haddr[15:12] == 4'h1;
   assign address_error = !word_access || !(fabric_hit || counter_hit || window_hit) || (counter_hit && hwrite);
@@ -171,7 +174,9 @@
   assign write_thresh = register_write && phase_word[2:0] == REG_THRESH;
   assign write_irq_status = register_write && phase_word[2:0] == REG_IRQ_STATUS;
   assign write_irq_enable = register_write && phase_word[2:0] == REG_IRQ_ENABLE;
+  assign write_irq_set = register_write && phase_word[2:0] == REG_IRQ_SET;
   assign irq_clear = write_irq_status ? hwdata[1:0] : 2'b00;
+  assign irq_set = write_irq_set ? hwdata[1:0] : 2'b00;
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
@@ -200,13 +205,13 @@
   assign cfg = {thresh_value, ctrl_rate, ctrl_adapt_en, ctrl_run};
   assign cfg_load = load_started;
 
-  // Collect interrupts. An event in the cycle of its clear stays set.
+  // Collect interrupts. An event or a set in the cycle of its clear stays set.
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       irq_status <= 2'b00;
       irq_level <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | {adapt_done_evt, frame_err_evt};
+      irq_status <= (irq_status & ~irq_clear) | {adapt_done_evt, frame_err_evt} | irq_set;
       irq_level <= |(irq_status & irq_enable);
     end
   end
--- a/rtl/xtc_cdc.sv
+++ b/rtl/xtc_cdc.sv
@@ -83,6 +83,7 @@
   logic        idle_core;
   logic [31:0] event_count;
   logic [15:0] frame_error_count;
+  logic        frame_error_overflow;
   logic [15:0] update_count;
   logic [15:0] skip_count;
 
@@ -286,11 +287,20 @@
     end
   end
 
+  // Keep a framing error beyond the count's end until a core reset
+  always_ff @(posedge clk_core or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_error_overflow <= 1'b0;
+    end else if (frame_err && frame_error_count == 16'hFFFF) begin
+      frame_error_overflow <= 1'b1;
+    end
+  end
+
   // Select a counter for reading
   always_comb begin
     case (request_address[1:0])
       2'd0:    counter_data = event_count;
-      2'd1:    counter_data = {16'd0, frame_error_count};
+      2'd1:    counter_data = {15'd0, frame_error_overflow, frame_error_count};
       2'd2:    counter_data = {skip_count, update_count};
       default: counter_data = '0;
     endcase
