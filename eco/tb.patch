diff -ruN a/tb/kirton_rce_tb.sv b/tb/kirton_rce_tb.sv
--- a/tb/kirton_rce_tb.sv
+++ b/tb/kirton_rce_tb.sv
@@ -65,6 +65,7 @@
   localparam bit [11:0] REG_CPL_MOVED_LO = 12'h048;
   localparam bit [11:0] REG_CPL_MOVED_HI = 12'h04C;
   localparam bit [11:0] REG_CPL_POP      = 12'h050;
+  localparam bit [11:0] REG_IRQ_HOLDOFF  = 12'h054;
 
   localparam bit [11:0] STAGING_REGISTERS [6] = '{REG_DESC_SRC_LO, REG_DESC_SRC_HI, REG_DESC_DST_LO,
                                                   REG_DESC_DST_HI, REG_DESC_HEAD_LO, REG_DESC_HEAD_HI};
@@ -103,7 +104,9 @@
   // ==========================================================================
 
   string test_name     = "workload";
+  string then_name     = "";
   int    seed          = 1;
+  int    coalesce_seed = 1;
   real   core_period   = 1.176;
   real   fabric_period = 4.0;
   real   fabric_phase  = 1.37;
@@ -621,7 +624,8 @@
   bit  monitor_after_write = 0;
   bit  monitor_wrote       = 0;
 
-  bit [1:0]  ctrl_shadow            = 2'b00;
+  bit [12:0] ctrl_shadow            = '0;
+  bit [11:0] holdoff_shadow         = '0;
   int        ctrl_change_edge       = 0;
   int        last_pop_edge          = 0;
   bit        irq_evidence           = 0;
@@ -629,6 +633,66 @@
   int        record_known_edge      = 0;
   bit        core_reset_status_seen = 0;
   bit        core_reset_status_ever = 0;
+  int        first_access_edge      = 0;
+
+  // ==========================================================================
+  // Completion interrupt reference
+  // ==========================================================================
+
+  localparam int WAIT_LIMIT = 4095;
+  localparam int COUNT_STEP = 4096;
+  localparam int STATES_MAX = 2048;
+
+  // Each state is CPL_COUNT * COUNT_STEP + wait count. The set holds every
+  // state that the records known to the bench, the pops and the outputs
+  // seen so far still allow, since records cross from the core at times
+  // that the ports do not show.
+  bit        model_on           = 0;
+  int        model_states [$];
+  bit        model_enable       = 0;
+  bit [4:0]  model_threshold    = '0;
+  bit [11:0] model_holdoff      = '0;
+  int        model_pop_edges [$];
+  int        model_write_edges [$];
+  bit [11:0] model_write_addresses [$];
+  bit [31:0] model_write_values [$];
+  bit        model_status_seen  = 0;
+  int        model_status_count = 0;
+  int        model_pops         = 0;
+  int        model_checked      = 0;
+  bit        model_popped       = 0;
+
+  // Previous judged cycle, for the coverage of changes
+  bit        model_last_exact   = 0;
+  int        model_last_count   = 0;
+  bit        model_last_enable  = 0;
+  bit        model_last_irq     = 0;
+  int        model_held_cycles  = 0;
+
+  localparam int COVER_ITEMS             = 13;
+  localparam int COVER_THRESHOLD_0       = 0;
+  localparam int COVER_THRESHOLD_1       = 1;
+  localparam int COVER_THRESHOLD_16      = 2;
+  localparam int COVER_THRESHOLD_HIGH    = 3;
+  localparam int COVER_HOLDOFF_0         = 4;
+  localparam int COVER_HOLDOFF_1         = 5;
+  localparam int COVER_HOLDOFF_LIMIT     = 6;
+  localparam int COVER_POP_IN_WAIT       = 7;
+  localparam int COVER_RECORD_WHILE_HIGH = 8;
+  localparam int COVER_ENABLE_TOGGLE     = 9;
+  localparam int COVER_FABRIC_RESET      = 10;
+  localparam int COVER_CORE_RESET        = 11;
+  localparam int COVER_FIRST_ACCESS      = 12;
+
+  bit        cover_first   [COVER_ITEMS] = '{default: 1'b0};
+  bit        cover_reached [COVER_ITEMS] = '{default: 1'b0};
+  bit        pop_wait_armed    = 0;
+  bit        reset_wait_armed  = 0;
+  string     cover_names [COVER_ITEMS] = '{"threshold 0", "threshold 1", "threshold 16", "threshold 17-31",
+                                          "hold-off 0", "hold-off 1", "hold-off 4095", "pop in a wait",
+                                          "records while irq high", "IRQ_ENABLE off and on",
+                                          "fabric reset in a wait", "core reset records in a wait",
+                                          "IRQ_HOLDOFF first after a fabric reset"};
 
   // ==========================================================================
   // Firmware: descriptors
@@ -641,7 +705,8 @@
   // Firmware: completion records
   // ==========================================================================
 
-  bit auto_release = 1;
+  bit        auto_release = 1;
+  bit [31:0] last_record_info = '0;
 
   // ==========================================================================
   // Firmware: run a plan of moves
@@ -2492,10 +2557,20 @@
       if (!transfer_select[index] || !transfer_trans[index][1] || transfer_resp[index])
         return;
       data = transfer_rdata[index];
+      if (model_on && transfer_write[index] &&
+          (transfer_address[index] == REG_CTRL || transfer_address[index] == REG_IRQ_HOLDOFF)) begin
+        model_write_edges.push_back(edge_number);
+        model_write_addresses.push_back(transfer_address[index]);
+        model_write_values.push_back(transfer_wdata[index]);
+      end
       if (transfer_write[index]) begin
         case (transfer_address[index])
           REG_CTRL: begin
-            ctrl_shadow      = transfer_wdata[index][1:0];
+            ctrl_shadow      = transfer_wdata[index][12:0] & 13'h1F03;
+            ctrl_change_edge = edge_number;
+          end
+          REG_IRQ_HOLDOFF: begin
+            holdoff_shadow   = transfer_wdata[index][11:0];
             ctrl_change_edge = edge_number;
           end
           REG_CPL_POP: begin
@@ -2526,11 +2601,14 @@
           core_reset_status_seen = 1'b1;
         if (data[1])
           core_reset_status_ever = 1'b1;
+        model_status_seen  = 1'b1;
+        model_status_count = int'(data[8:4]);
       end
     endfunction
 
     static function automatic void fabric_release(int release_edge);
-      ctrl_shadow         = 2'b00;
+      ctrl_shadow         = '0;
+      holdoff_shadow      = '0;
       ctrl_change_edge    = release_edge;
       irq_evidence        = 1'b0;
       record_known        = 1'b0;
@@ -2570,7 +2648,8 @@
       end
       if (!ctrl_shadow[1] && e >= ctrl_change_edge + 2 && irq)
         fail("irq", "irq high while IRQ_ENABLE is 0");
-      if (ctrl_shadow[1] && e >= ctrl_change_edge + 2 && record_known && e >= record_known_edge + 2 && !irq)
+      if (ctrl_shadow[1] && e >= ctrl_change_edge + 2 && record_known && e >= record_known_edge + 2 && !irq &&
+          (ctrl_shadow[12:8] <= 5'd1 || holdoff_shadow == '0))
         fail("irq", "irq low while IRQ_ENABLE is 1 and a record waits");
       if (irq && e > last_pop_edge + 2)
         irq_evidence = 1'b1;
@@ -2645,6 +2724,8 @@
           monitor_push       = ahb_hwrite && ahb_haddr == REG_DESC_PUSH && ahb_hsize == HSIZE_WORD;
           monitor_write      = ahb_hwrite;
           monitor_after_write = !ahb_hwrite && monitor_wrote;
+          if (model_on && ahb_hwrite && ahb_haddr == REG_CPL_POP && ahb_hsize == HSIZE_WORD)
+            model_pop_edges.push_back(e);
         end
       end
       if (bus_active) begin
@@ -2672,9 +2753,310 @@
           bus_completed++;
         end
       end
+      model_step(e);
     endtask
 
     // ========================================================================
+    // Completion interrupt reference
+    // ========================================================================
+
+    static function automatic int state_count(int state);
+      return state / COUNT_STEP;
+    endfunction
+
+    static function automatic int state_wait(int state);
+      return state % COUNT_STEP;
+    endfunction
+
+    static function automatic bit irq_rule(int state);
+      return model_enable && state_count(state) > 0 &&
+             (state_count(state) >= int'(model_threshold) || state_wait(state) >= int'(model_holdoff));
+    endfunction
+
+    static function automatic bit in_wait(int state);
+      return model_enable && state_count(state) > 0 && state_count(state) < int'(model_threshold) &&
+             state_wait(state) > 0 && state_wait(state) < int'(model_holdoff);
+    endfunction
+
+    static function automatic int model_wait();
+      int lowest;
+      lowest = WAIT_LIMIT;
+      foreach (model_states[index])
+        if (state_wait(model_states[index]) < lowest)
+          lowest = state_wait(model_states[index]);
+      return lowest;
+    endfunction
+
+    // Records that may be in the completion FIFO or on their way to it: one
+    // for each MOVE still awaiting its record, less the records popped that
+    // the firmware has not yet read back.
+    static function automatic int model_room();
+      int awaited;
+      int unread;
+      awaited = 0;
+      for (int move = 0; move < move_count; move++)
+        if (move_valid[move] && move_record_rule[move] != RULE_FORBIDDEN && move_records[move] == 0)
+          awaited++;
+      unread = model_pops - (count_records - model_checked);
+      if (unread > 0)
+        awaited -= unread;
+      return (awaited > CPL_DEPTH) ? CPL_DEPTH : awaited;
+    endfunction
+
+    static function automatic void model_start();
+      model_on          = 1'b1;
+      model_states      = '{0};
+      model_enable      = 1'b0;
+      model_threshold   = '0;
+      model_holdoff     = '0;
+      model_status_seen = 1'b0;
+      model_pops        = 0;
+      model_checked     = count_records;
+      model_popped      = 1'b0;
+      model_last_exact  = 1'b0;
+      model_held_cycles = 0;
+      model_pop_edges.delete();
+      model_write_edges.delete();
+      model_write_addresses.delete();
+      model_write_values.delete();
+    endfunction
+
+    static function automatic void cover_note(int item);
+      cover_first[item] = 1'b1;
+    endfunction
+
+    static function automatic void cover_close(int item);
+      if (cover_first[item])
+        cover_reached[item] = 1'b1;
+    endfunction
+
+    static function automatic void cover_mark(int item);
+      cover_first[item]   = 1'b1;
+      cover_reached[item] = 1'b1;
+    endfunction
+
+    // Judged cycle with a single state left
+    static function automatic void model_cover(int state);
+      int count;
+      int wait_count;
+      bit high;
+      bit due;
+      bit arrival;
+      count      = state_count(state);
+      wait_count = state_wait(state);
+      high       = irq;
+      due        = count > 0 && (count >= int'(model_threshold) || wait_count >= int'(model_holdoff));
+      arrival    = model_last_exact && !model_popped && count > model_last_count;
+      if (model_enable && count > 0) begin
+        if (model_threshold == 0 && wait_count < model_holdoff && high)
+          cover_mark(COVER_THRESHOLD_0);
+        if (model_threshold == 1 && wait_count < model_holdoff && high)
+          cover_mark(COVER_THRESHOLD_1);
+        if (model_threshold == 16 && wait_count < model_holdoff) begin
+          if (count == 15 && !high)
+            cover_note(COVER_THRESHOLD_16);
+          if (count == 16 && high)
+            cover_close(COVER_THRESHOLD_16);
+        end
+        if (model_threshold > 16 && count == CPL_DEPTH) begin
+          if (wait_count < model_holdoff && !high)
+            cover_note(COVER_THRESHOLD_HIGH);
+          if (wait_count >= model_holdoff && high)
+            cover_close(COVER_THRESHOLD_HIGH);
+        end
+        if (count < model_threshold) begin
+          if (model_holdoff == 0 && high)
+            cover_mark(COVER_HOLDOFF_0);
+          if (model_holdoff == 1 && wait_count == 0 && !high)
+            cover_note(COVER_HOLDOFF_1);
+          if (model_holdoff == 1 && wait_count == 1 && high)
+            cover_close(COVER_HOLDOFF_1);
+          if (model_holdoff == WAIT_LIMIT && wait_count == WAIT_LIMIT - 1 && !high)
+            cover_note(COVER_HOLDOFF_LIMIT);
+          if (model_holdoff == WAIT_LIMIT && wait_count == WAIT_LIMIT && high && model_held_cycles >= 16)
+            cover_close(COVER_HOLDOFF_LIMIT);
+          if (pop_wait_armed && wait_count == model_holdoff && high)
+            cover_mark(COVER_POP_IN_WAIT);
+          if (reset_wait_armed && wait_count == model_holdoff && high)
+            cover_mark(COVER_FABRIC_RESET);
+        end
+        if (arrival && model_last_irq && high)
+          cover_mark(COVER_RECORD_WHILE_HIGH);
+        if (arrival && !rst_core_n && model_last_enable && model_last_count > 0 && !model_last_irq)
+          cover_note(COVER_CORE_RESET);
+      end
+      if (due && !model_enable && model_last_enable && model_last_irq && !high)
+        cover_note(COVER_ENABLE_TOGGLE);
+      if (due && model_enable && !model_last_enable && !model_last_irq && high)
+        cover_close(COVER_ENABLE_TOGGLE);
+      model_held_cycles = (wait_count == WAIT_LIMIT) ? model_held_cycles + 1 : 0;
+      model_last_count  = count;
+    endfunction
+
+    // States of cycle n + 1 from those of cycle n, across edge n
+    static function automatic void model_advance(int edge_number);
+      bit        pop;
+      bit        reset;
+      bit        restart;
+      bit        maybe_held;
+      bit        waiting;
+      bit        several;
+      bit [11:0] address;
+      bit [31:0] value;
+      int        room;
+      int        count;
+      int        wait_count;
+      int        next_wait;
+      bit        known [int];
+      pop = 1'b0;
+      while (model_pop_edges.size() > 0 && model_pop_edges[0] <= edge_number)
+        pop |= (model_pop_edges.pop_front() == edge_number);
+      reset = fabric_rst_low;
+
+      // Coverage arms when every state before the edge is in a wait
+      waiting = 1'b1;
+      several = 1'b1;
+      foreach (model_states[index]) begin
+        waiting &= in_wait(model_states[index]);
+        several &= state_count(model_states[index]) >= 2;
+      end
+      if (pop) begin
+        pop_wait_armed   = waiting && several;
+        reset_wait_armed = 1'b0;
+      end
+      if (reset && edge_number == fabric_rst_first_low)
+        reset_wait_armed = waiting;
+
+      while (model_write_edges.size() > 0 && model_write_edges[0] <= edge_number) begin
+        void'(model_write_edges.pop_front());
+        address = model_write_addresses.pop_front();
+        value   = model_write_values.pop_front();
+        if (address == REG_CTRL) begin
+          model_enable    = value[1];
+          model_threshold = value[12:8];
+        end else begin
+          model_holdoff = value[11:0];
+        end
+      end
+      if (reset) begin
+        model_enable    = 1'b0;
+        model_threshold = '0;
+        model_holdoff   = '0;
+        pop             = 1'b0;
+        pop_wait_armed  = 1'b0;
+      end
+      model_popped = 1'b0;
+      if (pop)
+        foreach (model_states[index])
+          if (state_count(model_states[index]) > 0)
+            model_popped = 1'b1;
+      if (model_popped)
+        model_pops++;
+
+      // A reset of both domains empties the completion FIFO
+      if (reset && both_reset) begin
+        model_states = '{0};
+        return;
+      end
+
+      // After a fabric reset the wait count is held at 0 up to some edge from
+      // q to q + 3, where q is the first edge that samples rst_fabric_n high:
+      // the slave serves transfers from q + 3, and the specification does
+      // not fix the edge for the count.
+      restart    = !reset && edge_number == fabric_rst_first_high;
+      maybe_held = !reset && edge_number > fabric_rst_first_high && edge_number <= fabric_rst_first_high + 3;
+      room = model_room();
+      foreach (model_states[index]) begin
+        count      = state_count(model_states[index]);
+        wait_count = state_wait(model_states[index]);
+        if (pop && count > 0) begin
+          count--;
+          next_wait = 0;
+        end else if (reset || restart || count == 0) begin
+          next_wait = 0;
+        end else begin
+          next_wait = (wait_count < WAIT_LIMIT) ? wait_count + 1 : WAIT_LIMIT;
+        end
+        for (int records = count; records <= ((room > count) ? room : count); records++) begin
+          known[records * COUNT_STEP + next_wait] = 1'b1;
+          if (maybe_held && next_wait == 1)
+            known[records * COUNT_STEP] = 1'b1;
+        end
+      end
+      model_states.delete();
+      foreach (known[state])
+        model_states.push_back(state);
+      if (model_states.size() > STATES_MAX) begin
+        fail("bench", $sformatf("irq reference holds %0d states in fabric cycle %0d", model_states.size(), edge_number + 1));
+        model_states = model_states[0:STATES_MAX - 1];
+      end
+    endfunction
+
+    // Step e sees irq and STATUS read data of cycle e - 1: both narrow the
+    // states of that cycle, which then move across edge e - 1.
+    static function automatic void model_step(int e);
+      int kept [$];
+      bit judged;
+      if (!model_on) begin
+        model_status_seen = 1'b0;
+        return;
+      end
+      if (model_status_seen) begin
+        kept = model_states.find(state) with (state_count(state) == model_status_count);
+        if (kept.size() == 0) begin
+          fail("irq", $sformatf("STATUS.CPL_COUNT %0d in fabric cycle %0d, while the records posted and popped and irq so far give %0d to %0d",
+                                model_status_count, e - 1, state_count(model_states[0]),
+                                state_count(model_states[model_states.size() - 1])));
+          kept.push_back(model_status_count * COUNT_STEP + state_wait(model_states[0]));
+        end
+        model_states      = kept;
+        model_status_seen = 1'b0;
+      end
+      judged = !(!rst_fabric_n && !fabric_rst_low) && !(fabric_rst_low && e < fabric_rst_first_low + ASSERT_CYCLES);
+      if (judged) begin
+        kept = model_states.find(state) with (irq_rule(state) == irq);
+        if (kept.size() == 0)
+          fail("irq", $sformatf("irq %b in fabric cycle %0d, expected %b from IRQ_ENABLE %b, CPL_COUNT %0d, wait count %0d, IRQ_THRESHOLD %0d and IRQ_HOLDOFF %0d in the cycle before%s",
+                                irq, e, !irq, model_enable, state_count(model_states[0]), state_wait(model_states[0]),
+                                model_threshold, model_holdoff,
+                                (model_states.size() > 1) ? $sformatf(" (first of %0d states)", model_states.size()) : ""));
+        else
+          model_states = kept;
+        if (model_states.size() == 1) begin
+          model_cover(model_states[0]);
+        end else begin
+          model_held_cycles = 0;
+        end
+        model_last_exact  = model_states.size() == 1;
+        model_last_enable = model_enable;
+        model_last_irq    = irq;
+      end else begin
+        model_last_exact = 1'b0;
+      end
+      model_advance(e - 1);
+    endfunction
+
+    static function automatic void cover_report();
+      string reached;
+      string missed;
+      int    count;
+      reached = "";
+      missed  = "";
+      count   = 0;
+      for (int item = 0; item < COVER_ITEMS; item++) begin
+        if (cover_reached[item]) begin
+          count++;
+          reached = {reached, (reached == "") ? "" : ", ", cover_names[item]};
+        end else begin
+          missed = {missed, (missed == "") ? "" : ", ", cover_names[item]};
+        end
+      end
+      $display("NOTE coalesce seed %0d reached %0d of %0d: %s", coalesce_seed, count, COVER_ITEMS, reached);
+      if (count < COVER_ITEMS)
+        fail("coverage", $sformatf("coalesce run missed %s", missed));
+    endfunction
+
+    // ========================================================================
     // Firmware: register access
     // ========================================================================
 
@@ -2951,6 +3333,7 @@
       dst  = {transfer_rdata[first + 3][1:0], transfer_rdata[first + 2]};
       if (transfer_rdata[first + 1][31:2] != 0 || transfer_rdata[first + 3][31:2] != 0)
         fail("registers", "CPL_SRC_HI or CPL_DST_HI unnamed bits set");
+      last_record_info = transfer_rdata[first + 4];
       move = record_check(src, dst, transfer_rdata[first + 4], transfer_rdata[first + 5],
                           {transfer_rdata[first + 7], transfer_rdata[first + 6]}, core_edge);
       if (move >= 0 && move_held[move] && auto_release && !move_released[move])
@@ -3055,11 +3438,12 @@
 
     // The transfer waits on the bus through the end of the fabric reset and
     // must be served in the first cycle that hreadyout is high.
-    static task automatic release_fabric_with_access(input bit [11:0] address, output bit [31:0] data);
+    static task automatic release_fabric_with_access(input bit [11:0] address, output bit [31:0] data,
+                                                     input bit write = 1'b0, input bit [31:0] write_data = '0);
       int index;
       int request;
       bus_clear();
-      index = bus_add(address, 1'b0, '0);
+      index = bus_add(address, write, write_data);
       bus_requests++;
       request = bus_requests;
       @(negedge clk_fabric);
@@ -3068,6 +3452,7 @@
       rst_fabric_n = 1'b1;
       wait (bus_completed == request);
       data = transfer_rdata[index];
+      first_access_edge = transfer_edge[index];
       if (transfer_resp[index])
         fail("fabric reset", "first transfer after the fabric reset answered ERROR");
       if (transfer_edge[index] > fabric_rst_first_high + RELEASE_CYCLES + 1)
@@ -3109,7 +3494,8 @@
       wait (core_edge >= core_rst_first_high + RELEASE_CYCLES + 1);
     endtask
 
-    static task automatic fabric_reset_pulse(input real delay_ns, input bit [11:0] first_address, output bit [31:0] first_data);
+    static task automatic fabric_reset_pulse(input real delay_ns, input bit [11:0] first_address, output bit [31:0] first_data,
+                                             input bit first_write = 1'b0, input bit [31:0] first_write_data = '0);
       if (delay_ns > 0.0)
         #(delay_ns);
       clear_of_edges();
@@ -3118,7 +3504,7 @@
       rst_fabric_n          = 1'b0;
       count_fabric_resets++;
       wait (fabric_rst_low_edges > FABRIC_RESET_FABRIC && fabric_rst_core_edges > FABRIC_RESET_CORE);
-      release_fabric_with_access(first_address, first_data);
+      release_fabric_with_access(first_address, first_data, first_write, first_write_data);
     endtask
 
     static task automatic both_reset_pulse(input real delay_ns, input bit [11:0] first_address, output bit [31:0] first_data);
@@ -3199,7 +3585,7 @@
 
     static task automatic setup(input bit [31:0] id);
       bit [31:0] status;
-      if (id[31:16] != 16'h5243 || id[15:8] != 8'h01)
+      if (id[31:16] != 16'h5243 || id[15:8] != 8'h02)
         fail("registers", $sformatf("ID reads %h", id));
       if (id[7:0] < 4 || id[7:0] > 12) begin
         fail("registers", $sformatf("ID reports TRACKER_DEPTH %0d", id[7:0]));
@@ -4102,10 +4488,11 @@
       bit [31:0] status;
       bit [31:0] data;
       bit [31:0] masks [6];
-      bit [11:0] unmapped [8];
+      bit [11:0] unmapped [7];
       int        move;
       int        first;
       int        second;
+      int        third;
       bit        response;
       real       deadline;
       arena_base = 4'h6;
@@ -4116,7 +4503,7 @@
       setup(id);
       hosts_on();
       masks    = '{32'hFFFF_FFFF, 32'h3, 32'hFFFF_FFFF, 32'h3, 32'hFFFF_FFFF, 32'hF};
-      unmapped = '{12'h02C, 12'h054, 12'h058, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
+      unmapped = '{12'h02C, 12'h058, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
 
       // Read-only, write-only and empty-FIFO behaviour
       reg_write_expect(REG_ID, '1, 1'b0, "ID");
@@ -4136,7 +4523,9 @@
 
       // Read-write registers and their fields
       reg_write_expect(REG_CTRL, '1, 1'b0, "CTRL");
-      reg_expect(REG_CTRL, 32'h3, '1, "CTRL after writing ones");
+      reg_expect(REG_CTRL, 32'h1F03, '1, "CTRL after writing ones");
+      reg_write_expect(REG_CTRL, 32'hFFFF_EAFE, 1'b0, "CTRL");
+      reg_expect(REG_CTRL, 32'h0A02, '1, "CTRL");
       reg_write_expect(REG_CTRL, 32'h2, 1'b0, "CTRL");
       reg_expect(REG_CTRL, 32'h2, '1, "CTRL");
       for (int index = 0; index < 6; index++) begin
@@ -4145,13 +4534,21 @@
         reg_write_expect(STAGING_REGISTERS[index], 32'hA5C3_5A3C, 1'b0, "staging register");
         reg_expect(STAGING_REGISTERS[index], 32'hA5C3_5A3C & masks[index], '1, "staging register");
       end
+      reg_expect(REG_IRQ_HOLDOFF, '0, '1, "IRQ_HOLDOFF after reset");
+      reg_write_expect(REG_IRQ_HOLDOFF, '1, 1'b0, "IRQ_HOLDOFF");
+      reg_expect(REG_IRQ_HOLDOFF, 32'hFFF, '1, "IRQ_HOLDOFF after writing ones");
+      reg_write_expect(REG_IRQ_HOLDOFF, 32'hA5C3_5A3C, 1'b0, "IRQ_HOLDOFF");
+      reg_expect(REG_IRQ_HOLDOFF, 32'hA3C, '1, "IRQ_HOLDOFF");
       bus_clear();
       void'(bus_add(REG_DESC_SRC_LO, 1'b1, 32'h1234_5678));
       first = bus_add(REG_DESC_SRC_LO, 1'b0, '0);
       void'(bus_add(REG_DESC_DST_LO, 1'b1, 32'h9ABC_DEF0));
       second = bus_add(REG_DESC_DST_LO, 1'b0, '0);
+      void'(bus_add(REG_IRQ_HOLDOFF, 1'b1, 32'h5C3));
+      third = bus_add(REG_IRQ_HOLDOFF, 1'b0, '0);
       bus_run();
-      if (transfer_rdata[first] != 32'h1234_5678 || transfer_rdata[second] != 32'h9ABC_DEF0)
+      if (transfer_rdata[first] != 32'h1234_5678 || transfer_rdata[second] != 32'h9ABC_DEF0 ||
+          transfer_rdata[third] != 32'h5C3)
         fail("registers", "a read right behind a write does not see the written value");
       staging_forget();
 
@@ -4166,12 +4563,18 @@
         expect_error_read(REG_CTRL, 3'(size), "size");
         expect_error_write(REG_CTRL, 3'(size), 32'h1, "size");
         expect_error_write(REG_DESC_PUSH, 3'(size), {28'b0, 2'b00, OP_INVALIDATE}, "size");
+        expect_error_read(REG_IRQ_HOLDOFF, 3'(size), "size");
+        expect_error_write(REG_IRQ_HOLDOFF, 3'(size), 32'h1, "size");
       end
       for (int offset = 1; offset < 4; offset++) begin
         expect_error_read(REG_CTRL + 12'(offset), HSIZE_WORD, "misaligned");
         expect_error_write(REG_CTRL + 12'(offset), HSIZE_WORD, 32'h1, "misaligned");
+        expect_error_read(REG_IRQ_HOLDOFF + 12'(offset), HSIZE_WORD, "misaligned");
+        expect_error_write(REG_IRQ_HOLDOFF + 12'(offset), HSIZE_WORD, 32'h1, "misaligned");
       end
       reg_expect(REG_CTRL, 32'h2, '1, "CTRL after refused writes");
+      reg_expect(REG_IRQ_HOLDOFF, 32'h5C3, '1, "IRQ_HOLDOFF after refused writes");
+      reg_write_expect(REG_IRQ_HOLDOFF, '0, 1'b0, "IRQ_HOLDOFF");
       bus_clear();
       void'(bus_add(12'h02C, 1'b0, '0));
       first = bus_add(REG_ID, 1'b0, '0);
@@ -4309,6 +4712,281 @@
     endtask
 
     // ========================================================================
+    // Interrupt coalescing
+    // ========================================================================
+
+    static task automatic irq_fields(input int threshold, input int holdoff, input bit irq_enable = 1'b1);
+      int first;
+      int second;
+      bus_clear();
+      first  = bus_add(REG_IRQ_HOLDOFF, 1'b1, 32'(holdoff));
+      second = bus_add(REG_CTRL, 1'b1, {19'b0, 5'(threshold), 6'b0, irq_enable, 1'b1});
+      bus_run();
+      if (transfer_resp[first] || transfer_resp[second])
+        fail("registers", "write of IRQ_HOLDOFF or CTRL answered ERROR");
+    endtask
+
+    // Back-to-back STATUS reads, which fix CPL_COUNT cycle by cycle
+    static task automatic watch_status(input int reads, output bit [31:0] status);
+      int last;
+      bus_clear();
+      for (int index = 0; index < reads; index++)
+        last = bus_add(REG_STATUS, 1'b0, '0);
+      bus_run();
+      status = transfer_rdata[last];
+    endtask
+
+    static task automatic await_records(input int count, output bit [31:0] status);
+      real deadline;
+      deadline = $realtime + 20000.0;
+      do
+        watch_status(48, status);
+      while (int'(status[8:4]) < count && $realtime < deadline);
+      if (int'(status[8:4]) < count)
+        fail("completion", $sformatf("only %0d of %0d records arrived", status[8:4], count));
+    endtask
+
+    static task automatic await_wait(input int count);
+      bit [31:0] status;
+      real       deadline;
+      deadline = $realtime + (count + 100) * fabric_period;
+      while (model_wait() < count && $realtime < deadline)
+        watch_status(4, status);
+      if (model_wait() < count)
+        fail("bench", $sformatf("wait count never reached %0d", count));
+    endtask
+
+    static task automatic await_irq(input int cycles);
+      for (int cycle = 0; cycle < cycles && !irq; cycle++)
+        @(negedge clk_fabric);
+      if (!irq)
+        fail("irq", $sformatf("irq still low %0d fabric cycles on", cycles));
+    endtask
+
+    // MOVEs whose source equals their destination, one frame each
+    static task automatic post_records(input int object, input int count);
+      bit [31:0] status;
+      bit [33:0] frame;
+      int        move;
+      bit        response;
+      read_status(status);
+      for (int index = 0; index < count; index++) begin
+        while (status[2])
+          watch_status(4, status);
+        frame = new_frame();
+        post_move(object, frame, frame, move, response, status);
+        if (response)
+          fail("registers", "DESC_PUSH answered ERROR with room in the descriptor FIFO");
+      end
+    endtask
+
+    static task automatic pop_all(output int abandoned);
+      bit [31:0] status;
+      int        move;
+      abandoned = 0;
+      read_status(status);
+      while (status[3]) begin
+        pop_record(status, move);
+        if (last_record_info[2])
+          abandoned++;
+      end
+    endtask
+
+    static task automatic test_coalesce();
+      bit [31:0] id;
+      bit [31:0] status;
+      bit [31:0] data;
+      int        staging;
+      int        first;
+      int        threshold;
+      int        holdoff;
+      int        move;
+      int        abandoned;
+      int        movers [$];
+      bit        response;
+      bit        reset_done;
+      real       deadline;
+      $display("NOTE then coalesce seed %0d", coalesce_seed);
+      random_state = mix64(64'(coalesce_seed) + 64'h0000_C0A1_E5CE_0000) | 64'h1;
+      rd_req_ready_pct      = 100;
+      wr_ready_pct          = 100;
+      rt_req_ready_pct      = 100;
+      rd_latency_min        = 16;
+      rd_latency_max        = 16;
+      rd_reorder            = 1'b0;
+      rd_interleave         = 1'b0;
+      rd_gap_pct            = 0;
+      wr_latency_min        = 12;
+      wr_latency_max        = 12;
+      wr_reorder            = 1'b0;
+      rt_latency_min        = 8;
+      rt_latency_max        = 8;
+      rt_reorder            = 1'b0;
+      memory_stall          = 1'b0;
+      wr_hold               = 1'b0;
+      host_enable           = 1'b0;
+      hold_pops             = 1'b0;
+      auto_release          = 1'b1;
+      error_data_single_pm  = 0;
+      error_data_double_pm  = 0;
+      error_chunk_single_pm = 0;
+      injection_defaults();
+      arena_base = 4'h7;
+      staging = object_create(0, 1, 0, 0, 1'b0, '0);
+      first   = object_count;
+      for (int object = 0; object < 3; object++)
+        void'(object_create(rnd_range(1, 4), rnd_range(1, 2), 0, 0, 1'b0, '0));
+      new_destinations(first, first + 2);
+
+      // Known start
+      both_reset_pulse(0.0, REG_ID, id);
+      model_start();
+      setup(id);
+      reg_expect(REG_IRQ_HOLDOFF, '0, '1, "IRQ_HOLDOFF after reset");
+
+      // Hold-off 0: irq with the first record, whatever the threshold
+      irq_fields(rnd_range(2, 31), 0);
+      post_records(staging, 1);
+      await_records(1, status);
+      pop_all(abandoned);
+
+      // Threshold 0, then records arriving while irq is high
+      irq_fields(0, rnd_range(30, 200));
+      post_records(staging, 1);
+      await_records(1, status);
+      post_records(staging, 2);
+      await_records(3, status);
+      pop_all(abandoned);
+
+      // Threshold 1
+      irq_fields(1, rnd_range(30, 200));
+      post_records(staging, 1);
+      await_records(1, status);
+      pop_all(abandoned);
+
+      // Hold-off 1: irq one cycle after the record
+      irq_fields(rnd_range(2, 31), 1);
+      post_records(staging, 1);
+      await_records(1, status);
+      pop_all(abandoned);
+
+      // A pop halfway through a wait starts it again
+      holdoff = rnd_range(200, 400);
+      irq_fields(31, holdoff);
+      post_records(staging, 3);
+      await_records(3, status);
+      await_wait(rnd_range(holdoff / 3, holdoff / 2));
+      pop_record(status, move);
+      await_irq(holdoff + 16);
+
+      // IRQ_ENABLE off and on while a record is due
+      irq_fields(31, holdoff, 1'b0);
+      fabric_wait(rnd_range(4, 40));
+      irq_fields(31, holdoff);
+      fabric_wait(8);
+      pop_all(abandoned);
+
+      // Threshold 16 reached by the full FIFO; a record held for room
+      // follows a pop and reaches it again
+      irq_fields(16, WAIT_LIMIT);
+      post_records(staging, 15);
+      await_records(15, status);
+      post_records(staging, 1);
+      await_records(16, status);
+      post_records(staging, 1);
+      watch_status(16, status);
+      pop_record(status, move);
+      await_records(16, status);
+
+      // Threshold 17 to 31: only the hold-off raises irq
+      threshold = rnd_range(17, 31);
+      holdoff   = model_wait() + rnd_range(60, 200);
+      irq_fields(threshold, holdoff);
+      await_irq(holdoff);
+
+      // Hold-off 4095: the wait count reaches its limit and stays there
+      irq_fields(threshold, WAIT_LIMIT);
+      deadline = $realtime + 5000.0 * fabric_period;
+      while (model_held_cycles < 48 && $realtime < deadline)
+        fabric_wait(16);
+      pop_all(abandoned);
+
+      // Fabric reset halfway through a wait: the fields and the wait count
+      // clear, the records stay
+      irq_fields(31, rnd_range(1500, 2500));
+      post_records(staging, 2);
+      await_records(2, status);
+      fabric_wait(rnd_range(300, 700));
+      fabric_reset_pulse(0.0, REG_IRQ_HOLDOFF, data);
+      if (data != 0)
+        fail("fabric reset", $sformatf("IRQ_HOLDOFF reads %h first after a fabric reset", data));
+      if (first_access_edge <= fabric_rst_first_high + RELEASE_CYCLES + 1)
+        cover_note(COVER_FIRST_ACCESS);
+      reg_expect(REG_CTRL, '0, '1, "CTRL after a fabric reset");
+      read_status(status);
+      if (int'(status[8:4]) != 2)
+        fail("fabric reset", $sformatf("CPL_COUNT %0d after a fabric reset, expected the 2 records kept", status[8:4]));
+      wait_idle(20000.0);
+      reg_write_expect(REG_ARENA_BASE, {28'b0, arena_base}, 1'b0, "ARENA_BASE");
+      holdoff = rnd_range(150, 300);
+      irq_fields(31, holdoff);
+      await_irq(holdoff + 16);
+
+      // IRQ_HOLDOFF written in the first cycle after a fabric reset
+      holdoff = rnd_range(100, 200);
+      fabric_reset_pulse(0.0, REG_IRQ_HOLDOFF, data, 1'b1, 32'(holdoff));
+      if (first_access_edge <= fabric_rst_first_high + RELEASE_CYCLES + 1)
+        cover_close(COVER_FIRST_ACCESS);
+      reg_expect(REG_IRQ_HOLDOFF, 32'(holdoff), '1, "IRQ_HOLDOFF written first after a fabric reset");
+      reg_expect(REG_CTRL, '0, '1, "CTRL after a fabric reset");
+      wait_idle(20000.0);
+      reg_write_expect(REG_ARENA_BASE, {28'b0, arena_base}, 1'b0, "ARENA_BASE");
+      reg_write_expect(REG_CTRL, {19'b0, 5'd31, 6'b0, 2'b11}, 1'b0, "CTRL");
+      await_irq(holdoff + 16);
+      pop_all(abandoned);
+
+      // Core reset: its ABANDONED records arrive during a wait and count
+      // towards the threshold. The memory stalls so that the frames are
+      // still in motion when the reset comes.
+      memory_stall = 1'b1;
+      for (int object = first; object < first + 3; object++) begin
+        post_move(object, object_origin[object], frame_b[object], move, response, status);
+        if (response)
+          fail("registers", "DESC_PUSH answered ERROR with room in the descriptor FIFO");
+        else
+          movers.push_back(move);
+      end
+      deadline = $realtime + 20000.0;
+      while (!move_taken[movers[0]] && $realtime < deadline)
+        core_wait(8);
+      core_wait(200);
+      irq_fields(2, WAIT_LIMIT);
+      post_records(staging, 1);
+      await_records(1, status);
+      fabric_wait(rnd_range(50, 200));
+      reset_done = 1'b0;
+      fork
+        begin
+          memory_stall = 1'b0;
+          core_reset_pulse(0.0);
+          reset_done = 1'b1;
+        end
+        while (!reset_done)
+          watch_status(32, status);
+      join
+      reg_expect(REG_CTRL, {19'b0, 5'd2, 6'b0, 2'b11}, '1, "CTRL after a core reset");
+      reg_expect(REG_IRQ_HOLDOFF, WAIT_LIMIT, '1, "IRQ_HOLDOFF after a core reset");
+      pop_all(abandoned);
+      if (abandoned > 0)
+        cover_close(COVER_CORE_RESET);
+      else
+        fail("core reset", "no ABANDONED record after a core reset with frames in motion");
+
+      final_checks();
+      cover_report();
+    endtask
+
+    // ========================================================================
     // Main sequence
     // ========================================================================
 
@@ -4349,6 +5027,8 @@
 
       void'($value$plusargs("test=%s", test_name));
       void'($value$plusargs("seed=%d", seed));
+      void'($value$plusargs("then=%s", then_name));
+      void'($value$plusargs("coalesce_seed=%d", coalesce_seed));
       if ($value$plusargs("period_ns=%f", value))
         core_period = value;
       random_state = mix64(64'(seed)) | 64'h1;
@@ -4372,6 +5052,8 @@
         "reset_both":   watchdog_ns = 200000.0;
         default:        watchdog_ns = 200000.0;
       endcase
+      if (then_name == "coalesce")
+        watchdog_ns += 150000.0;
       $display("NOTE run %s seed %0d clk_core %0.3f ns clk_fabric %0.3f ns", test_name, seed, core_period, fabric_period);
       core_half         = core_period / 2.0;
       fabric_half       = fabric_period / 2.0;
@@ -4394,6 +5076,11 @@
         "registers":    test_registers();
         default:        fail("bench", $sformatf("unknown run %s", test_name));
       endcase
+      case (then_name)
+        "":             ;
+        "coalesce":     test_coalesce();
+        default:        fail("bench", $sformatf("unknown run %s", then_name));
+      endcase
       finish_run();
     endtask
 
