diff -ruN a/rtl/rce_ahb_slave.sv b/rtl/rce_ahb_slave.sv
--- a/rtl/rce_ahb_slave.sv
+++ b/rtl/rce_ahb_slave.sv
@@ -76,7 +76,8 @@
         REG_CPL_SWAPS    = 5'd17,
         REG_CPL_MOVED_LO = 5'd18,
         REG_CPL_MOVED_HI = 5'd19,
-        REG_CPL_POP      = 5'd20
+        REG_CPL_POP      = 5'd20,
+        REG_IRQ_HOLDOFF  = 5'd21
     } register_t;
 
     localparam logic [1:0] OPCODE_RESERVED = 2'd3;
@@ -150,7 +151,7 @@
 
     assign address_register = register_t'(ahb_haddr[6:2]);
     assign address_mapped   = (ahb_haddr[11:7] == 5'd0)
-                            & (ahb_haddr[6:2] <= 5'd20)
+                            & (ahb_haddr[6:2] <= 5'd21)
                             & (ahb_haddr[6:2] != 5'd11);
     assign word_access      = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & address_mapped;
 
@@ -186,7 +187,8 @@
             REG_DESC_DST_LO,
             REG_DESC_DST_HI,
             REG_DESC_HEAD_LO,
-            REG_DESC_HEAD_HI: register_write = write_access & ~address_error;
+            REG_DESC_HEAD_HI,
+            REG_IRQ_HOLDOFF:  register_write = write_access & ~address_error;
             default:          register_write = 1'b0;
         endcase
     end
@@ -286,6 +288,7 @@
     logic write_destination_high;
     logic write_head_low;
     logic write_head_high;
+    logic write_holdoff;
 
     assign write_control          = write_pending & (write_register == REG_CTRL);
     assign write_arena            = write_pending & (write_register == REG_ARENA_BASE);
@@ -295,6 +298,7 @@
     assign write_destination_high = write_pending & (write_register == REG_DESC_DST_HI);
     assign write_head_low         = write_pending & (write_register == REG_DESC_HEAD_LO);
     assign write_head_high        = write_pending & (write_register == REG_DESC_HEAD_HI);
+    assign write_holdoff          = write_pending & (write_register == REG_IRQ_HOLDOFF);
 
     // Control and arena base
     always_ff @(posedge clk) begin
@@ -404,6 +408,8 @@
     logic [31:0] record_word;
     logic [31:0] read_word;
     logic [7:0]  tracker_depth;
+    logic [4:0]  irq_threshold;
+    logic [11:0] irq_holdoff;
 
     assign tracker_depth = 8'(TRACKER_DEPTH);
 
@@ -430,8 +436,8 @@
 
     always_comb begin
         case (read_address)
-            REG_ID:           read_word = {16'h5243, 8'h01, tracker_depth};
-            REG_CTRL:         read_word = {30'd0, control_irq_enable, control_enable};
+            REG_ID:           read_word = {16'h5243, 8'h02, tracker_depth};
+            REG_CTRL:         read_word = {19'd0, irq_threshold, 6'd0, control_irq_enable, control_enable};
             REG_STATUS:       read_word = status;
             REG_ARENA_BASE:   read_word = {28'd0, arena_base_f};
             REG_DESC_SRC_LO:  read_word = source_low;
@@ -440,6 +446,7 @@
             REG_DESC_DST_HI:  read_word = {30'd0, destination_high};
             REG_DESC_HEAD_LO: read_word = head_low;
             REG_DESC_HEAD_HI: read_word = {28'd0, head_high};
+            REG_IRQ_HOLDOFF:  read_word = {20'd0, irq_holdoff};
             default:          read_word = cpl_empty ? 32'd0 : record_word;
         endcase
     end
@@ -458,11 +465,28 @@
     // Interrupt
     // ========================================================================
 
+    logic irq_due;
+
+    rce_irq_coalesce u_irq_coalesce (
+        .clk           (clk),
+        .rst           (rst),
+        .scan_en       (scan_en),
+        .write_control (write_control),
+        .write_holdoff (write_holdoff),
+        .write_data    (ahb_hwdata[12:0]),
+        .cpl_empty     (cpl_empty),
+        .cpl_pop       (cpl_pop),
+        .cpl_count     (cpl_count),
+        .threshold     (irq_threshold),
+        .holdoff       (irq_holdoff),
+        .due           (irq_due)
+    );
+
     always_ff @(posedge clk) begin
         if (rst) begin
             irq <= 1'b0;
         end else begin
-            irq <= control_irq_enable & ~cpl_empty;
+            irq <= control_irq_enable & ~cpl_empty & irq_due;
         end
     end
 
diff -ruN a/rtl/rce_irq_coalesce.sv b/rtl/rce_irq_coalesce.sv
--- a/rtl/rce_irq_coalesce.sv
+++ b/rtl/rce_irq_coalesce.sv
@@ -0,0 +1,82 @@
+// ============================================================================
+// rce_irq_coalesce.sv  Completion interrupt threshold and hold-off
+// ============================================================================
+
+`default_nettype none
+
+module rce_irq_coalesce (
+    input  wire logic          clk,
+    input  wire logic          rst,
+    input  wire logic          scan_en,
+
+    input  wire logic          write_control,
+    input  wire logic          write_holdoff,
+    input  wire logic [12:0]   write_data,
+
+    input  wire logic          cpl_empty,
+    input  wire logic          cpl_pop,
+    input  wire logic [4:0]    cpl_count,
+
+    output logic      [4:0]    threshold,
+    output logic      [11:0]   holdoff,
+    output logic               due
+);
+
+    localparam logic [11:0] WAIT_LIMIT = 12'd4095;
+
+    // ========================================================================
+    // Settings
+    // ========================================================================
+
+    logic settings_clk;
+
+    rce_clock_gate u_settings_gate (
+        .clk       (clk),
+        .enable    (write_control | write_holdoff | rst),
+        .scan_en   (scan_en),
+        .gated_clk (settings_clk)
+    );
+
+    always_ff @(posedge settings_clk) begin
+        if (rst) begin
+            threshold <= 5'd0;
+            holdoff   <= 12'd0;
+        end else begin
+            if (write_control) begin
+                threshold <= write_data[12:8];
+            end
+            if (write_holdoff) begin
+                holdoff <= write_data[11:0];
+            end
+        end
+    end
+
+    // ========================================================================
+    // Wait count
+    // ========================================================================
+
+    logic        wait_clk;
+    logic [11:0] wait_count;
+
+    // The count is 0 whenever the FIFO is empty, since it empties only by a
+    // pop or by a fabric reset, so its clock stops while the FIFO is empty.
+    rce_clock_gate u_wait_gate (
+        .clk       (clk),
+        .enable    (~cpl_empty | rst),
+        .scan_en   (scan_en),
+        .gated_clk (wait_clk)
+    );
+
+    always_ff @(posedge wait_clk) begin
+        if (rst || cpl_pop) begin
+            wait_count <= 12'd0;
+        end else if (wait_count != WAIT_LIMIT) begin
+            wait_count <= wait_count + 12'd1;
+        end
+    end
+
+    assign due = (cpl_count >= threshold) | (wait_count >= holdoff);
+
+endmodule
+
+`default_nettype wire
