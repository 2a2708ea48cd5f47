--- a/tb/fogbow_tb.sv
+++ b/tb/fogbow_tb.sv
@@ -32,6 +32,10 @@
   localparam int EVENT_SOLVE_FAIL    = 2;
   localparam int EVENT_SHORT_FRAME   = 3;
   localparam int EVENT_DROPPED_FRAME = 4;
+  localparam int EVENT_SATURATED     = 5;
+  localparam int EVENT_COUNT         = 6;
+
+  localparam logic [31:0] EVENT_FIELDS = 32'h0000_003F;
 
   // Defined fields of STATUS, ACTIVE_BANK left out because its reset value is free.
   localparam logic [31:0] STATUS_FIELDS = 32'h0000_FF2F;
@@ -946,7 +950,7 @@
   longint       taps_moved_first;           // first change since the last load, or -1
 
   // Register contents as the bench's own transfers leave them
-  logic [4:0]  model_enable;
+  logic [5:0]  model_enable;
   bit          model_enable_known;
   logic        model_ctrl;
   bit          model_ctrl_known;
@@ -954,15 +958,15 @@
   bit          model_bursts_known;
   logic [15:0] model_diag;
   bit          model_diag_known;
-  logic [4:0]  model_events;
-  logic [4:0]  model_events_known;
-  longint      model_events_since [5];
+  logic [5:0]  model_events;
+  logic [5:0]  model_events_known;
+  longint      model_events_since [EVENT_COUNT];
   bit          engine_quiet;                // disabled and idle, so no event can be set
   longint      engine_quiet_since;
   bit          irq_write_flight;            // a write that moves irq is on its way
 
   task automatic model_reset();
-    model_enable       = 5'h0;
+    model_enable       = 6'h0;
     model_enable_known = 1'b1;
     model_ctrl         = 1'b0;
     model_ctrl_known   = 1'b1;
@@ -970,16 +974,16 @@
     model_bursts_known = 1'b1;
     model_diag         = 16'h0;
     model_diag_known   = 1'b1;
-    model_events       = 5'h0;
-    model_events_known = 5'h1F;
-    for (int i = 0; i < 5; i++) model_events_since[i] = cycle;
+    model_events       = 6'h0;
+    model_events_known = 6'h3F;
+    for (int i = 0; i < EVENT_COUNT; i++) model_events_since[i] = cycle;
     engine_quiet       = 1'b1;
     engine_quiet_since = cycle;
   endtask
 
   task automatic engine_may_run();
     engine_quiet = 1'b0;
-    for (int i = 0; i < 5; i++)
+    for (int i = 0; i < EVENT_COUNT; i++)
       if (model_events_known[i] && !model_events[i]) begin
         model_events_known[i] = 1'b0;
         model_events_since[i] = cycle;
@@ -1007,14 +1011,14 @@
         model_ctrl_known = 1'b1;
       end
       14'h3:
-        for (int i = 0; i < 5; i++)
+        for (int i = 0; i < EVENT_COUNT; i++)
           if (data[i]) begin
             model_events[i]       = 1'b0;
             model_events_known[i] = engine_quiet;
             model_events_since[i] = cycle;
           end
       14'h4: begin
-        model_enable       = data[4:0];
+        model_enable       = data[5:0];
         model_enable_known = 1'b1;
       end
       14'h5: begin
@@ -1114,8 +1118,8 @@
         end
       end
       14'h3: begin
-        check(data[31:5] == '0, $sformatf("hrdata rule: %s gives %h, reserved bits set", where, data));
-        for (int i = 0; i < 5; i++) begin
+        check(data[31:6] == '0, $sformatf("hrdata rule: %s gives %h, reserved bits set", where, data));
+        for (int i = 0; i < EVENT_COUNT; i++) begin
           if (model_events_known[i] && model_events_since[i] < phase_taken)
             check(data[i] == model_events[i], $sformatf("hrdata rule: %s gives EVENTS %h, bit %0d is %b since cycle %0d",
                                                         where, data, i, model_events[i], model_events_since[i]));
@@ -1127,10 +1131,10 @@
         end
       end
       14'h4: begin
-        check(data[31:5] == '0, $sformatf("hrdata rule: %s gives %h, reserved bits set", where, data));
+        check(data[31:6] == '0, $sformatf("hrdata rule: %s gives %h, reserved bits set", where, data));
         if (model_enable_known)
-          check(data[4:0] == model_enable, $sformatf("hrdata rule: %s gives %h, IRQ_ENABLE was written %h", where, data, model_enable));
-        model_enable       = data[4:0];
+          check(data[5:0] == model_enable, $sformatf("hrdata rule: %s gives %h, IRQ_ENABLE was written %h", where, data, model_enable));
+        model_enable       = data[5:0];
         model_enable_known = 1'b1;
       end
       14'h5: begin
@@ -1298,11 +1302,11 @@
   longint irq_expected_since;
 
   task automatic irq_rules();
-    logic [4:0] enabled;
-    logic [4:0] disabled;
+    logic [5:0] enabled;
+    logic [5:0] disabled;
     int         want;
-    enabled  = model_enable_known ? model_enable : 5'h1F;
-    disabled = model_enable_known ? ~model_enable : 5'h0;
+    enabled  = model_enable_known ? model_enable : 6'h3F;
+    disabled = model_enable_known ? ~model_enable : 6'h0;
     if (|(enabled & model_events & model_events_known) && model_enable_known) want = 1;
     else if (&(disabled | (model_events_known & ~model_events))) want = 0;
     else want = -1;
@@ -1423,8 +1427,8 @@
       expect_read(ADDR_SOLVE_INFO, 32'h1F, param(slot, 5), $sformatf("%s: SOLVE_INFO exponent", what));
     end
     bus_read(ADDR_IRQ_ENABLE, enables);
-    check(irq == |(events[4:0] & enables[4:0]), $sformatf("%s: irq is %b with EVENTS %h and IRQ_ENABLE %h", what, irq,
-                                                          events[4:0], enables[4:0]));
+    check(irq == |(events[5:0] & enables[5:0]), $sformatf("%s: irq is %b with EVENTS %h and IRQ_ENABLE %h", what, irq,
+                                                          events[5:0], enables[5:0]));
     bus_write(ADDR_EVENTS, 32'h1 << EVENT_SOLVE_DONE | 32'h1 << EVENT_SOLVE_FAIL);
   endtask
 
@@ -1435,8 +1439,8 @@
     bus_read(ADDR_EVENTS, events);
     bus_read(ADDR_IRQ_ENABLE, enables);
     wait_cycles(6);
-    check(irq == |(events[4:0] & enables[4:0]),
-          $sformatf("%s: irq is %b with EVENTS %h and IRQ_ENABLE %h", what, irq, events[4:0], enables[4:0]));
+    check(irq == |(events[5:0] & enables[5:0]),
+          $sformatf("%s: irq is %b with EVENTS %h and IRQ_ENABLE %h", what, irq, events[5:0], enables[5:0]));
   endtask
 
   // CHECKS OF RESULTS
@@ -1596,8 +1600,8 @@
     check(list_rdata[1][0] == 1'b0, $sformatf("%s: CTRL reads %h", what, list_rdata[1]));
     check((list_rdata[2] & STATUS_FIELDS) == 32'h1 << STATUS_GRANTED,
           $sformatf("%s: STATUS reads %h, expected only GRANTED", what, list_rdata[2]));
-    check(list_rdata[3][4:0] == 5'h0, $sformatf("%s: EVENTS reads %h", what, list_rdata[3]));
-    check(list_rdata[4][4:0] == 5'h0, $sformatf("%s: IRQ_ENABLE reads %h", what, list_rdata[4]));
+    check(list_rdata[3][5:0] == 6'h0, $sformatf("%s: EVENTS reads %h", what, list_rdata[3]));
+    check(list_rdata[4][5:0] == 6'h0, $sformatf("%s: IRQ_ENABLE reads %h", what, list_rdata[4]));
     check(list_rdata[5][7:0] == 8'd1, $sformatf("%s: BURSTS reads %h", what, list_rdata[5]));
     check(list_rdata[6][15:0] == 16'h0, $sformatf("%s: DIAG_LOAD reads %h", what, list_rdata[6]));
     check(list_rdata[7][15:0] == 16'h0, $sformatf("%s: SHORT_FRAMES reads %h", what, list_rdata[7]));
@@ -1610,7 +1614,7 @@
     check(tap_data == '0, $sformatf("%s: tap_data is not zero", what));
   endtask
 
-  task automatic configure(input int bursts, input int diag_load, input logic [4:0] irq_enable);
+  task automatic configure(input int bursts, input int diag_load, input logic [5:0] irq_enable);
     list_clear();
     list_add(1'b1, ADDR_BURSTS, 32'(bursts));
     list_add(1'b1, ADDR_DIAG_LOAD, 32'(diag_load));
@@ -1835,7 +1839,7 @@
     join_none
     wait_cycles(200);
     expect_read(ADDR_SHORT_FRAMES, 32'hFFFF, 32'd1, "SHORT_FRAMES after a short frame");
-    expect_read(ADDR_EVENTS, 32'h1F, 32'h1 << EVENT_SHORT_FRAME | 32'h1 << EVENT_DROPPED_FRAME, "EVENTS during the sweep");
+    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h1 << EVENT_SHORT_FRAME | 32'h1 << EVENT_DROPPED_FRAME, "EVENTS during the sweep");
     expect_read(ADDR_STATUS, status_bit(STATUS_BUSY) | status_bit(STATUS_CORRELATING) | 32'hFF00,
                 status_bit(STATUS_BUSY) | status_bit(STATUS_CORRELATING), "STATUS during the sweep");
     check(irq == 1'b1, "irq low with DROPPED_FRAME pending and enabled");
@@ -1843,16 +1847,16 @@
     // Frames are dropped on every cycle, so the clear meets a set.
     falls = irq_falls;
     bus_write(ADDR_EVENTS, 32'h1 << EVENT_DROPPED_FRAME | 32'h1 << EVENT_SHORT_FRAME);
-    expect_read(ADDR_EVENTS, 32'h1F, 32'h1 << EVENT_DROPPED_FRAME, "EVENTS after a clear that meets a set");
+    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h1 << EVENT_DROPPED_FRAME, "EVENTS after a clear that meets a set");
     bus_write(ADDR_EVENTS, 32'h0);
-    expect_read(ADDR_EVENTS, 32'h1F, 32'h1 << EVENT_DROPPED_FRAME, "EVENTS after writing zero");
+    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h1 << EVENT_DROPPED_FRAME, "EVENTS after writing zero");
     check(irq_falls == falls, "irq fell at a clear that met a set");
     wait_driver();
     expect_read(ADDR_DROPPED_FRAMES, 32'hFFFF, 32'(FLOOD_FRAMES), "DROPPED_FRAMES after the first sweep");
 
     // FIRST WINDOW IN A BANK OF TWO
     wait_status(status_bit(STATUS_BUSY), 32'h0, 20_000, "first window");
-    expect_read(ADDR_EVENTS, 32'h07, 32'h1 << EVENT_WINDOW_DONE, "EVENTS after one window of two");
+    expect_read(ADDR_EVENTS, 32'h27, 32'h1 << EVENT_WINDOW_DONE, "EVENTS after one window of two");
     expect_read(ADDR_STATUS, status_bit(STATUS_ACTIVE_BANK) | 32'hFF00, 32'h1 << 8 | 32'(bank_first) << STATUS_ACTIVE_BANK,
                 "STATUS after one window of two");
     check(tap_loads == 0, "tap_load pulsed without a swap");
@@ -1883,7 +1887,7 @@
     check_capture_words(0, 88, 44, "capture of a truncated burst");
     frame_from_case(0, 0);
     check_capture_words(130, 255, 125, "capture words after a truncated burst");
-    expect_read(ADDR_EVENTS, 32'h07, 32'h1 << EVENT_WINDOW_DONE, "EVENTS after a truncated burst");
+    expect_read(ADDR_EVENTS, 32'h27, 32'h1 << EVENT_WINDOW_DONE, "EVENTS after a truncated burst");
 
     // WINDOW READS AT THE SHORTEST SPACING
     // The bank holds one window's sums, so neighbouring words differ. The last
@@ -1901,8 +1905,8 @@
     // BURSTS of zero counts as one. Each diagonal load is written while the bank
     // before it runs, so a write that acted at once would change a solve. The
     // zero-sample window lands on the sums of the first window and must replace them.
-    bus_write(ADDR_EVENTS, 32'h1F);
-    configure(0, int'(param(1, 2)), 5'h1 << EVENT_SOLVE_DONE | 5'h1 << EVENT_SOLVE_FAIL);
+    bus_write(ADDR_EVENTS, EVENT_FIELDS);
+    configure(0, int'(param(1, 2)), 6'h1 << EVENT_SOLVE_DONE | 6'h1 << EVENT_SOLVE_FAIL);
     bus_write(ADDR_CTRL, 32'h1);
     read_status(status);
     check((status & 32'hFF00) == 32'h0, $sformatf("WINDOWS reads %0d after ENABLE from idle", status[15:8]));
@@ -2034,8 +2038,8 @@
     list_add(1'b1, ADDR_IRQ_ENABLE, 32'(enables));
     bus_run();
     wait_hresetn_pulse();
-    expect_read(ADDR_EVENTS, 32'h1F, 32'h1 << EVENT_SHORT_FRAME, "EVENTS after hresetn during a sweep");
-    expect_read(ADDR_IRQ_ENABLE, 32'h1F, 32'(enables), "IRQ_ENABLE after hresetn");
+    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h1 << EVENT_SHORT_FRAME, "EVENTS after hresetn during a sweep");
+    expect_read(ADDR_IRQ_ENABLE, EVENT_FIELDS, 32'(enables), "IRQ_ENABLE after hresetn");
     wait_cycles(8);
     check(irq_rises == rises + 2, $sformatf("irq rose %0d times over two hresetn pulses, expected 2", irq_rises - rises));
     bus_write(ADDR_EVENTS, 32'h1 << EVENT_SHORT_FRAME);
@@ -2114,7 +2118,7 @@
     write_known_words();
 
     // FIRST TRANSFER AFTER HRESETN
-    configure(8'h33, 16'h0, 5'h0A);
+    configure(8'h33, 16'h0, 6'h2A);
     pulse_hresetn(4);
     list_clear();
     list_add(1'b1, ADDR_DIAG_LOAD, 32'h1234);
@@ -2125,7 +2129,7 @@
     run_expecting_okay("first transfers after hresetn");
     check(list_rdata[1][15:0] == 16'h1234, $sformatf("DIAG_LOAD reads %h after the first write after hresetn", list_rdata[1]));
     check(list_rdata[2][7:0] == 8'h33, $sformatf("BURSTS reads %h after hresetn alone", list_rdata[2]));
-    check(list_rdata[3][4:0] == 5'h0A, $sformatf("IRQ_ENABLE reads %h after hresetn alone", list_rdata[3]));
+    check(list_rdata[3][5:0] == 6'h2A, $sformatf("IRQ_ENABLE reads %h after hresetn alone", list_rdata[3]));
     check(list_rdata[4] == ID_VALUE, $sformatf("ID reads %h after hresetn", list_rdata[4]));
 
     // HRESETN WITH AN EVENT PENDING
@@ -2171,13 +2175,13 @@
       check(list_rdata[0] == known_words[3][31:0], $sformatf("preamble word 3 reads %h after hresetn", list_rdata[0]));
       check(list_rdata[1][7:0] == 8'(offset + 2) || list_rdata[1][7:0] == 8'h33,
             $sformatf("BURSTS reads %h after hresetn in a write", list_rdata[1]));
-      check(list_rdata[2][4:0] == 5'h1 << EVENT_SHORT_FRAME, $sformatf("EVENTS reads %h after hresetn", list_rdata[2]));
+      check(list_rdata[2][5:0] == 6'h1 << EVENT_SHORT_FRAME, $sformatf("EVENTS reads %h after hresetn", list_rdata[2]));
       wait_cycles(8);
       check(irq == 1'b1, "irq low after hresetn with an event pending");
       check(irq_rises == rises + 1, $sformatf("irq rose %0d times over one hresetn pulse", irq_rises - rises));
     end
     bus_write(ADDR_BURSTS, 32'h33);
-    bus_write(ADDR_EVENTS, 32'h1F);
+    bus_write(ADDR_EVENTS, EVENT_FIELDS);
     wait_cycles(8);
     check(irq == 1'b0, "irq high after the events are cleared");
 
@@ -2510,7 +2514,7 @@
       list_add(1'b0, ADDR_BURSTS);
       list_add(1'b0, ADDR_DIAG_LOAD);
       run_expecting_okay("walking one");
-      check(list_rdata[3][4:0] == pattern[4:0], $sformatf("IRQ_ENABLE reads %h after %h", list_rdata[3], pattern));
+      check(list_rdata[3][5:0] == pattern[5:0], $sformatf("IRQ_ENABLE reads %h after %h", list_rdata[3], pattern));
       check(list_rdata[4][7:0] == pattern[7:0], $sformatf("BURSTS reads %h after %h", list_rdata[4], pattern));
       check(list_rdata[5][15:0] == pattern[15:0], $sformatf("DIAG_LOAD reads %h after %h", list_rdata[5], pattern));
     end
@@ -2571,10 +2575,10 @@
     not_taken_with_hready_low();
     expect_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL after a transfer with hready low");
     list_clear();
-    list_add(1'b1, ADDR_IRQ_ENABLE, 32'h15, 3'd2, 2'b11);
+    list_add(1'b1, ADDR_IRQ_ENABLE, 32'h35, 3'd2, 2'b11);
     list_add(1'b0, ADDR_IRQ_ENABLE, 32'h0, 3'd2, 2'b11);
     run_expecting_okay("SEQ transfers");
-    check(list_rdata[1][4:0] == 5'h15, $sformatf("IRQ_ENABLE reads %h after a SEQ write", list_rdata[1]));
+    check(list_rdata[1][5:0] == 6'h35, $sformatf("IRQ_ENABLE reads %h after a SEQ write", list_rdata[1]));
     bus_write(ADDR_IRQ_ENABLE, 32'h0);
 
     // PIPELINED MIX
@@ -2643,7 +2647,7 @@
       bus_write(ADDR_CTRL, 32'h0);
       wait_granted("disable after a frame start");
     end
-    expect_read(ADDR_EVENTS, 32'h1F, 32'h0, "EVENTS after frame starts from idle");
+    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h0, "EVENTS after frame starts from idle");
     expect_read(ADDR_SHORT_FRAMES, 32'hFFFF, 32'h0, "SHORT_FRAMES after frame starts from idle");
 
     // EVENTS, INTERRUPT MASK AND A SWEEP NOT GRANTED
@@ -2656,18 +2660,18 @@
     send_frame(5);
     expect_read(ADDR_STATUS, STATUS_FIELDS, status_bit(STATUS_BUSY) | status_bit(STATUS_CORRELATING),
                 "STATUS during a sweep");
-    expect_read(ADDR_EVENTS, 32'h1F, 32'h1 << EVENT_SHORT_FRAME | 32'h1 << EVENT_DROPPED_FRAME, "EVENTS with two events");
+    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h1 << EVENT_SHORT_FRAME | 32'h1 << EVENT_DROPPED_FRAME, "EVENTS with two events");
     expect_read(ADDR_SHORT_FRAMES, 32'hFFFF, 32'h1, "SHORT_FRAMES");
     expect_read(ADDR_DROPPED_FRAMES, 32'hFFFF, 32'h1, "DROPPED_FRAMES");
-    for (int mask = 0; mask < 32; mask++) begin
+    for (int mask = 0; mask < 64; mask++) begin
       bus_write(ADDR_IRQ_ENABLE, 32'(mask));
       wait_cycles(8);
       check(irq == |(mask[4:3]), $sformatf("irq is %b with IRQ_ENABLE %h and two events", irq, mask));
     end
-    bus_write(ADDR_EVENTS, 32'h0000_0007);
-    expect_read(ADDR_EVENTS, 32'h1F, 32'h18, "EVENTS after clearing other bits");
+    bus_write(ADDR_EVENTS, 32'h0000_0027);
+    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h18, "EVENTS after clearing other bits");
     bus_write(ADDR_EVENTS, 32'h1 << EVENT_SHORT_FRAME);
-    expect_read(ADDR_EVENTS, 32'h1F, 32'h10, "EVENTS after clearing SHORT_FRAME");
+    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h10, "EVENTS after clearing SHORT_FRAME");
     check_irq("irq with one event");
     bus_write(ADDR_CTRL, 32'h0);
     expect_read(ADDR_STATUS, STATUS_FIELDS, status_bit(STATUS_BUSY) | status_bit(STATUS_CORRELATING),
@@ -2691,24 +2695,24 @@
     falls = irq_falls;
     for (int i = 0; i < 4; i++) begin
       bus_write(ADDR_EVENTS, 32'h1 << EVENT_SHORT_FRAME);
-      expect_read(ADDR_EVENTS, 32'h1F, 32'h1 << EVENT_SHORT_FRAME, "SHORT_FRAME after a clear that meets a set");
+      expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h1 << EVENT_SHORT_FRAME, "SHORT_FRAME after a clear that meets a set");
     end
     check(irq_falls == falls, "irq fell at a clear that met a set");
     wait_driver();
     expect_read(ADDR_SHORT_FRAMES, 32'hFFFF, 32'hFFFF, "SHORT_FRAMES saturates");
     bus_write(ADDR_CTRL, 32'h0);
     wait_granted("disable after the flood");
-    bus_write(ADDR_EVENTS, 32'h1F);
+    bus_write(ADDR_EVENTS, EVENT_FIELDS);
     check_irq("irq after clearing");
   endtask
 
   // RW registers hold what test_bus programmed, all else its reset value.
   task automatic check_reset_values_but_programmed();
     expect_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL");
-    expect_read(ADDR_IRQ_ENABLE, 32'h1F, 32'h0, "IRQ_ENABLE");
+    expect_read(ADDR_IRQ_ENABLE, EVENT_FIELDS, 32'h0, "IRQ_ENABLE");
     expect_read(ADDR_BURSTS, 32'hFF, 32'h5A, "BURSTS");
     expect_read(ADDR_DIAG_LOAD, 32'hFFFF, 32'h1234, "DIAG_LOAD");
-    expect_read(ADDR_EVENTS, 32'h1F, 32'h0, "EVENTS");
+    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h0, "EVENTS");
     expect_read(ADDR_STATUS, STATUS_FIELDS, status_bit(STATUS_GRANTED), "STATUS");
     expect_read(ADDR_ID, '1, ID_VALUE, "ID");
   endtask
