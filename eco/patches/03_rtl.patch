--- a/rtl/fogbow_accumulator.sv
+++ b/rtl/fogbow_accumulator.sv
@@ -19,6 +19,7 @@
   output logic                           active_bank,
   output logic [7:0]                     window_count,
   output logic                           ev_window_done,
+  output logic                           ev_saturated,
 
   input  logic                           solve_busy,
   output logic                           solve_start,
@@ -156,12 +157,19 @@
     return entry;
   endfunction
 
+  function automatic logic entry_clamps(logic [HALF_BITS-1:0] old, logic [LANE_SUM_BITS-1:0] window_sum, logic first);
+    logic signed [HALF_BITS:0] total;
+    total = $signed({old[HALF_BITS-1], old}) + (HALF_BITS+1)'($signed(window_sum));
+    return !first && (total[HALF_BITS] != total[HALF_BITS-1]);
+  endfunction
+
   // WRITE STAGE
   logic        first_window;
   logic        write_last;
   logic [6:0]  write_word;
   logic [63:0] write_data;
   logic [63:0] write_mask;
+  logic [1:0]  write_clamp;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -177,6 +185,8 @@
     write_data[31:0] <= entry_update(add_old[31:0], add_low_sum, first_window);
     write_data[63:32] <= entry_update(add_old[63:32], add_high_sum, first_window);
     write_mask <= {{32{add_high_present}}, {32{add_low_present}}};
+    write_clamp[0] <= add_low_present & entry_clamps(add_old[31:0], add_low_sum, first_window);
+    write_clamp[1] <= add_high_present & entry_clamps(add_old[63:32], add_high_sum, first_window);
   end
 
   // BANKS
@@ -242,8 +252,10 @@
       swap_pending <= 1'b0;
       count_reached <= 1'b0;
       ev_window_done <= 1'b0;
+      ev_saturated <= 1'b0;
     end else begin
       ev_window_done <= window_end;
+      ev_saturated <= write_valid & (|write_clamp);
       if (window_end) begin
         swap_pending <= 1'b1;
         count_reached <= next_count >= working_bursts;
@@ -331,6 +343,25 @@
        : 32'($signed($past(add_old[31:0])) + $signed($past(add_low_sum)))))
     else $error("later window did not add with saturation");
 
+  // Fogbow-IQC interface, Registers (SATURATED)
+  a_saturated_on_clamp: assert property (@(posedge clk) disable iff (reset)
+    write_valid && window_count != 8'd0 && (
+      write_mask[0] && (34'sd0 + $signed($past(add_old[31:0])) + $signed($past(add_low_sum)) > 34'sd2147483647
+                     || 34'sd0 + $signed($past(add_old[31:0])) + $signed($past(add_low_sum)) < -34'sd2147483648)
+      || write_mask[32] && (34'sd0 + $signed($past(add_old[63:32])) + $signed($past(add_high_sum)) > 34'sd2147483647
+                         || 34'sd0 + $signed($past(add_old[63:32])) + $signed($past(add_high_sum)) < -34'sd2147483648))
+    |=> ev_saturated)
+    else $error("clamping bank add did not raise SATURATED");
+
+  a_saturated_only_on_clamp: assert property (@(posedge clk) disable iff (reset)
+    !(write_valid && window_count != 8'd0 && (
+        write_mask[0] && (34'sd0 + $signed($past(add_old[31:0])) + $signed($past(add_low_sum)) > 34'sd2147483647
+                       || 34'sd0 + $signed($past(add_old[31:0])) + $signed($past(add_low_sum)) < -34'sd2147483648)
+        || write_mask[32] && (34'sd0 + $signed($past(add_old[63:32])) + $signed($past(add_high_sum)) > 34'sd2147483647
+                           || 34'sd0 + $signed($past(add_old[63:32])) + $signed($past(add_high_sum)) < -34'sd2147483648)))
+    |=> !ev_saturated)
+    else $error("SATURATED raised without a clamping bank add");
+
   a_swap_at_window_end: assert property (@(posedge clk) disable iff (reset)
     solve_start |-> !solve_busy && !result_valid && !issuing && !read_valid && !add_valid && !write_valid
       && window_count != 8'd0 && window_count >= working_bursts)
@@ -362,7 +393,7 @@
   // Fogbow-IQC plan, Clocks, resets and modes
   a_reset_idle: assert property (@(posedge clk)
     $past(reset) |-> !issuing && !read_valid && !add_valid && !write_valid && !swap_pending
-      && !active_bank && window_count == 8'd0 && !ev_window_done && !host_done)
+      && !active_bank && window_count == 8'd0 && !ev_window_done && !ev_saturated && !host_done)
     else $error("accumulator not idle in reset");
 
 endmodule
--- a/rtl/fogbow_iqc.sv
+++ b/rtl/fogbow_iqc.sv
@@ -94,6 +94,7 @@
   logic [4:0]                  solve_exponent;
   logic [3:0]                  fail_column;
   logic                        ev_window_done;
+  logic                        ev_saturated;
   logic                        ev_solve_fail;
   logic                        ev_short_frame;
   logic                        ev_dropped_frame;
@@ -139,6 +140,7 @@
     .solve_exponent      (solve_exponent),
     .fail_column         (fail_column),
     .ev_window_done      (ev_window_done),
+    .ev_saturated        (ev_saturated),
     .ev_solve_done       (tap_load),
     .ev_solve_fail       (ev_solve_fail),
     .ev_short_frame      (ev_short_frame),
@@ -251,6 +253,7 @@
     .active_bank     (active_bank),
     .window_count    (window_count),
     .ev_window_done  (ev_window_done),
+    .ev_saturated    (ev_saturated),
     .solve_busy      (solve_busy),
     .solve_start     (solve_start),
     .solve_diag_load (solve_diag_load),
--- a/rtl/fogbow_regs.sv
+++ b/rtl/fogbow_regs.sv
@@ -36,6 +36,7 @@
   input  logic                ev_solve_fail,
   input  logic                ev_short_frame,
   input  logic                ev_dropped_frame,
+  input  logic                ev_saturated,
 
   output logic [13:0]         host_addr,
   output logic                host_write,
@@ -117,12 +118,12 @@
   logic        busy;
   logic        granted;
 
-  logic [4:0]  events;
-  logic [4:0]  event_set;
-  logic [4:0]  event_clear;
-  logic [4:0]  events_next;
-  logic [4:0]  irq_enable;
-  logic [4:0]  irq_enable_next;
+  logic [5:0]  events;
+  logic [5:0]  event_set;
+  logic [5:0]  event_clear;
+  logic [5:0]  events_next;
+  logic [5:0]  irq_enable;
+  logic [5:0]  irq_enable_next;
   logic        irq_enable_clock;
   logic        bursts_clock;
   logic        diag_load_clock;
@@ -388,15 +389,15 @@
     if (reset) begin
       irq_enable <= '0;
     end else begin
-      irq_enable <= access_wdata[4:0];
+      irq_enable <= access_wdata[5:0];
     end
   end
 
   // EVENTS
-  assign event_set = {ev_dropped_frame, ev_short_frame, ev_solve_fail, ev_solve_done, ev_window_done};
-  assign event_clear = write_events ? access_wdata[4:0] : 5'd0;
+  assign event_set = {ev_saturated, ev_dropped_frame, ev_short_frame, ev_solve_fail, ev_solve_done, ev_window_done};
+  assign event_clear = write_events ? access_wdata[5:0] : 6'd0;
   assign events_next = (events & ~event_clear) | event_set;
-  assign irq_enable_next = write_irq_enable ? access_wdata[4:0] : irq_enable;
+  assign irq_enable_next = write_irq_enable ? access_wdata[5:0] : irq_enable;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -460,8 +461,8 @@
         ADDRESS_ID:             read_data = IDENTIFICATION;
         ADDRESS_CTRL:           read_data[0] = enable;
         ADDRESS_STATUS:         read_data = {16'd0, window_count, 2'd0, granted, active_bank, solve_busy, correlate_busy, capture_busy, busy};
-        ADDRESS_EVENTS:         read_data[4:0] = events;
-        ADDRESS_IRQ_ENABLE:     read_data[4:0] = irq_enable;
+        ADDRESS_EVENTS:         read_data[5:0] = events;
+        ADDRESS_IRQ_ENABLE:     read_data[5:0] = irq_enable;
         ADDRESS_BURSTS:         read_data[7:0] = burst_count;
         ADDRESS_DIAG_LOAD:      read_data[15:0] = diag_load;
         ADDRESS_SHORT_FRAMES:   read_data[15:0] = short_frames;
@@ -554,7 +555,7 @@
     else $error("DROPPED_FRAMES clocked without a dropped frame");
 
   a_event_set_wins: assert property (@(posedge clk) disable iff (reset)
-    $past(!reset, 3) |-> ($past({ev_dropped_frame, ev_short_frame, ev_solve_fail, ev_solve_done, ev_window_done}) & ~events) == 5'd0)
+    $past(!reset, 3) |-> ($past({ev_saturated, ev_dropped_frame, ev_short_frame, ev_solve_fail, ev_solve_done, ev_window_done}) & ~events) == 6'd0)
     else $error("event bit not set by its event");
 
   // Fogbow-IQC plan, Clocks, resets and modes
@@ -564,7 +565,7 @@
     else $error("clock gate closed while its registers reset");
 
   a_reset_values: assert property (@(posedge clk)
-    $past(reset) |-> !enable && !bank_restart && !irq_source && events == 5'd0 && irq_enable == 5'd0
+    $past(reset) |-> !enable && !bank_restart && !irq_source && events == 6'd0 && irq_enable == 6'd0
                      && burst_count == 8'd1 && diag_load == 16'd0 && short_frames == 16'd0 && dropped_frames == 16'd0)
     else $error("control register not at its reset value");
 
