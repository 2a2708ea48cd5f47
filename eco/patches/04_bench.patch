--- a/tb/fogbow_tb.sv
+++ b/tb/fogbow_tb.sv
@@ -32,12 +32,17 @@
   localparam int EVENT_SOLVE_FAIL    = 2;
   localparam int EVENT_SHORT_FRAME   = 3;
   localparam int EVENT_DROPPED_FRAME = 4;
+  localparam int EVENT_SATURATED     = 5;
+  localparam int EVENT_COUNT         = 6;
+
+  localparam logic [31:0] EVENT_FIELDS = 32'h0000_003F;
 
   // Defined fields of STATUS, ACTIVE_BANK left out because its reset value is free.
   localparam logic [31:0] STATUS_FIELDS = 32'h0000_FF2F;
 
   // BENCH LIMITS
   localparam int MAX_STORED    = 8;
+  localparam int MAX_WINDOWS   = 64;         // windows a case may send
   localparam int SLOTS         = 2;
   localparam int SLOT_LINES    = MAX_STORED * 256;
   localparam int LIST_SIZE     = 128;
@@ -191,6 +196,7 @@
   logic [67:0]  bank_expected   [SLOTS * 63];
   logic [15:0]  taps_expected   [SLOTS * 48];
   logic [35:0]  corr_expected   [SLOTS * 126];
+  logic [7:0]   saturated_expected [SLOTS * MAX_WINDOWS];
 
   // Held in variables rather than constants, so that the simulator keeps
   // loops over them as loops instead of unrolling them at every call.
@@ -205,6 +211,15 @@
     return int'(param(slot, 7));
   endfunction
 
+  // Result sets of the model's window whose add clamps a correlation
+  function automatic int clamping_sets(input int slot, input int window);
+    return int'(saturated_expected[slot * MAX_WINDOWS + window][3:0]);
+  endfunction
+
+  function automatic bit window_saturates(input int slot, input int window);
+    return clamping_sets(slot, window) != 0;
+  endfunction
+
   function automatic logic [63:0] expected_word(input int slot, input int word);
     return bank_expected[slot * 63 + word][63:0];
   endfunction
@@ -220,6 +235,8 @@
   task automatic load_case(input int slot, input string name);
     string folder;
     int    stored;
+    int    windows;
+    int    clamping;
 
     folder = {cases_root, "/", name, "/"};
     case_name[slot] = name;
@@ -230,6 +247,7 @@
     for (int i = 0; i < bank_words; i++) bank_expected[slot * 63 + i] = '1;
     for (int i = 0; i < tap_count; i++) taps_expected[slot * 48 + i] = '1;
     for (int i = 0; i < 126; i++) corr_expected[slot * 126 + i] = '1;
+    for (int i = 0; i < MAX_WINDOWS; i++) saturated_expected[slot * MAX_WINDOWS + i] = '1;
 
     $readmemh({folder, "params.hex"}, params, slot * 8, slot * 8 + 7);
     for (int i = 0; i < 8; i++)
@@ -245,12 +263,19 @@
       finish_bench();
       return;
     end
+    windows = int'(param(slot, 0));
+    if (windows < 1 || windows > MAX_WINDOWS) begin
+      fail($sformatf("%sparams.hex gives %0d windows, the bench holds 1 to %0d", folder, windows, MAX_WINDOWS));
+      finish_bench();
+      return;
+    end
 
     $readmemh({folder, "preamble.hex"}, preamble, slot * 256, slot * 256 + 255);
     $readmemh({folder, "beats.hex"}, beats, slot * SLOT_LINES, slot * SLOT_LINES + stored * 256 - 1);
     $readmemh({folder, "bank.hex"}, bank_expected, slot * 63, slot * 63 + 62);
     $readmemh({folder, "taps.hex"}, taps_expected, slot * 48, slot * 48 + 47);
     $readmemh({folder, "corr.hex"}, corr_expected, slot * 126, slot * 126 + 125);
+    $readmemh({folder, "saturated.hex"}, saturated_expected, slot * MAX_WINDOWS, slot * MAX_WINDOWS + windows - 1);
 
     for (int i = 0; i < 256; i++)
       if (preamble[slot * 256 + i][67:64] != 4'h0) begin
@@ -282,10 +307,19 @@
         finish_bench();
         return;
       end
+    clamping = 0;
+    for (int i = 0; i < windows; i++)
+      if (saturated_expected[slot * MAX_WINDOWS + i][7:4] != 4'h0) begin
+        fail($sformatf("%ssaturated.hex is missing or short, or holds more than one hex digit a line", folder));
+        finish_bench();
+        return;
+      end else begin
+        clamping += int'(window_saturates(slot, i));
+      end
 
-    $display("CASE %s: windows %0d, bursts %0d, diagonal load %0d, outcome %0d, column %0d, exponent %0d, solves %0d, stored %0d",
+    $display("CASE %s: windows %0d, bursts %0d, diagonal load %0d, outcome %0d, column %0d, exponent %0d, solves %0d, stored %0d, clamping %0d",
              name, param(slot, 0), param(slot, 1), param(slot, 2), param(slot, 3), param(slot, 4),
-             $signed(param(slot, 5)[4:0]), param(slot, 6), stored);
+             $signed(param(slot, 5)[4:0]), param(slot, 6), stored, clamping);
   endtask
 
   // BUS MASTER
@@ -946,7 +980,7 @@
   longint       taps_moved_first;           // first change since the last load, or -1
 
   // Register contents as the bench's own transfers leave them
-  logic [4:0]  model_enable;
+  logic [5:0]  model_enable;
   bit          model_enable_known;
   logic        model_ctrl;
   bit          model_ctrl_known;
@@ -954,15 +988,15 @@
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
@@ -970,16 +1004,16 @@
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
@@ -1007,14 +1041,14 @@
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
@@ -1114,8 +1148,8 @@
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
@@ -1127,10 +1161,10 @@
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
@@ -1298,11 +1332,11 @@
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
@@ -1423,8 +1457,8 @@
       expect_read(ADDR_SOLVE_INFO, 32'h1F, param(slot, 5), $sformatf("%s: SOLVE_INFO exponent", what));
     end
     bus_read(ADDR_IRQ_ENABLE, enables);
-    check(irq == |(events[4:0] & enables[4:0]), $sformatf("%s: irq is %b with EVENTS %h and IRQ_ENABLE %h", what, irq,
-                                                          events[4:0], enables[4:0]));
+    check(irq == |(events[5:0] & enables[5:0]), $sformatf("%s: irq is %b with EVENTS %h and IRQ_ENABLE %h", what, irq,
+                                                          events[5:0], enables[5:0]));
     bus_write(ADDR_EVENTS, 32'h1 << EVENT_SOLVE_DONE | 32'h1 << EVENT_SOLVE_FAIL);
   endtask
 
@@ -1435,8 +1469,8 @@
     bus_read(ADDR_EVENTS, events);
     bus_read(ADDR_IRQ_ENABLE, enables);
     wait_cycles(6);
-    check(irq == |(events[4:0] & enables[4:0]),
-          $sformatf("%s: irq is %b with EVENTS %h and IRQ_ENABLE %h", what, irq, events[4:0], enables[4:0]));
+    check(irq == |(events[5:0] & enables[5:0]),
+          $sformatf("%s: irq is %b with EVENTS %h and IRQ_ENABLE %h", what, irq, events[5:0], enables[5:0]));
   endtask
 
   // CHECKS OF RESULTS
@@ -1596,8 +1630,8 @@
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
@@ -1610,7 +1644,7 @@
     check(tap_data == '0, $sformatf("%s: tap_data is not zero", what));
   endtask
 
-  task automatic configure(input int bursts, input int diag_load, input logic [4:0] irq_enable);
+  task automatic configure(input int bursts, input int diag_load, input logic [5:0] irq_enable);
     list_clear();
     list_add(1'b1, ADDR_BURSTS, 32'(bursts));
     list_add(1'b1, ADDR_DIAG_LOAD, 32'(diag_load));
@@ -1640,6 +1674,112 @@
                        list_write[i] ? "write" : "read", list_address[i], resp_name(list_resp[i])));
   endtask
 
+  // SATURATED
+  function automatic bit saturated_through(input int slot, input int last);
+    bit any;
+    any = 1'b0;
+    for (int window = 0; window <= last; window++) any |= window_saturates(slot, window);
+    return any;
+  endfunction
+
+  // SATURATED is read with no clear since window 0. With next_running set, the
+  // window after last may already be adding into the bank, so a bit that only
+  // that window would set is not judged.
+  task automatic check_saturated_through(input int slot, input int last, input bit next_running, input string what);
+    logic [31:0] events;
+    bit          want;
+    want = saturated_through(slot, last);
+    bus_read(ADDR_EVENTS, events);
+    if (want || !next_running || !window_saturates(slot, last + 1))
+      check(events[EVENT_SATURATED] == want, $sformatf("%s: EVENTS reads %h after window %0d, the model gives SATURATED %b",
+                                                       what, events, last, want));
+  endtask
+
+  // In a window with two or more clamping result sets, SATURATED is cleared as
+  // soon as it is seen and must be set again by a later set no later than the
+  // window's WINDOW_DONE. A read-back after the clear may already show the next
+  // set's clamp, so it is taken as set again.
+  task automatic check_saturated_again(input int slot, input int window, input longint start, input string what);
+    logic [31:0] events;
+    longint      seen;
+    string       read_back;
+
+    // FIRST CLAMPING SET
+    forever begin
+      bus_read(ADDR_EVENTS, events);
+      if (events[EVENT_SATURATED] || events[EVENT_WINDOW_DONE]) break;
+      if (cycle - start > 60_000) begin
+        fail($sformatf("%s: no SATURATED for window %0d after %0d cycles", what, window, cycle - start));
+        return;
+      end
+      wait_cycles(8);
+    end
+    if (events[EVENT_WINDOW_DONE]) begin
+      fail($sformatf("%s: EVENTS reads %h in window %0d before SATURATED was cleared, the model gives %0d clamping sets",
+                     what, events, window, clamping_sets(slot, window)));
+      return;
+    end
+    seen = cycle;
+
+    // CLEAR AND SET AGAIN
+    bus_write(ADDR_EVENTS, 32'h1 << EVENT_SATURATED);
+    read_back = "";
+    forever begin
+      bus_read(ADDR_EVENTS, events);
+      if (read_back == "") read_back = events[EVENT_SATURATED] ? "set" : "clear";
+      if (events[EVENT_SATURATED]) break;
+      if (events[EVENT_WINDOW_DONE]) begin
+        fail($sformatf("%s: EVENTS reads %h at WINDOW_DONE of window %0d with SATURATED not set again, the model gives %0d clamping sets",
+                       what, events, window, clamping_sets(slot, window)));
+        return;
+      end
+      if (cycle - start > 60_000) begin
+        fail($sformatf("%s: SATURATED not set again in window %0d after %0d cycles", what, window, cycle - start));
+        return;
+      end
+      wait_cycles(8);
+    end
+    $display("SATURATED window %0d: %0d clamping sets, seen set by cycle %0d, read back %s after a write of 1, set again by cycle %0d",
+             window, clamping_sets(slot, window), seen, read_back, cycle);
+  endtask
+
+  // Polls for WINDOW_DONE and holds SATURATED to the model. A set SATURATED is
+  // cleared before the next frame is sent, so that each window is judged alone.
+  task automatic check_window_saturated(input int slot, input int window, input string what);
+    logic [31:0] events;
+    longint      start;
+    start = cycle;
+    if (clamping_sets(slot, window) >= 2) check_saturated_again(slot, window, start, what);
+    forever begin
+      bus_read(ADDR_EVENTS, events);
+      if (events[EVENT_WINDOW_DONE]) break;
+      if (cycle - start > 60_000) begin
+        fail($sformatf("%s: no WINDOW_DONE for window %0d after %0d cycles", what, window, cycle - start));
+        return;
+      end
+      wait_cycles(8);
+    end
+    check(events[EVENT_SATURATED] == window_saturates(slot, window),
+          $sformatf("%s: EVENTS reads %h at WINDOW_DONE of window %0d, the model gives SATURATED %b", what, events,
+                    window, window_saturates(slot, window)));
+    if (!events[EVENT_SATURATED]) begin
+      bus_write(ADDR_EVENTS, 32'h1 << EVENT_WINDOW_DONE);
+      return;
+    end
+
+    bus_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_SATURATED);
+    wait_cycles(8);
+    check(irq == 1'b1, $sformatf("%s: irq low with SATURATED set and enabled after window %0d", what, window));
+    bus_write(ADDR_EVENTS, 32'h1 << EVENT_WINDOW_DONE);
+    expect_read(ADDR_EVENTS, 32'h1 << EVENT_WINDOW_DONE | 32'h1 << EVENT_SATURATED, 32'h1 << EVENT_SATURATED,
+                $sformatf("%s: SATURATED after clearing WINDOW_DONE alone", what));
+    bus_write(ADDR_EVENTS, 32'h1 << EVENT_SATURATED);
+    expect_read(ADDR_EVENTS, 32'h1 << EVENT_SATURATED, 32'h0, $sformatf("%s: SATURATED after a write of 1", what));
+    wait_cycles(8);
+    check(irq == 1'b0, $sformatf("%s: irq high after SATURATED is cleared", what));
+    bus_write(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
   // WORKLOAD
 
   // Lane count whose sweep schedule fits the measured window.
@@ -1709,6 +1849,7 @@
       if (window > 0) begin
         wait_irq_rises(window, 50_000, "window-done interrupt");
         window_cycles[window - 1] += irq_rise_cycles[window - 1] - 2;
+        check_saturated_through(0, window - 1, 1'b1, "SATURATED after a window");
         bus_write(ADDR_EVENTS, 32'h1 << EVENT_WINDOW_DONE);
         wait_cycles(8);
         check(irq == 1'b0, "irq stays high after WINDOW_DONE is cleared");
@@ -1735,7 +1876,8 @@
     hold_tap_data();
     check_tap_registers(taps_loaded, "TAPS after the solve");
     expect_read(ADDR_SOLVE_INFO, 32'h1F, param(0, 5), "SOLVE_INFO exponent");
-    expect_read(ADDR_EVENTS, 32'h1F, 32'h1 << EVENT_WINDOW_DONE | 32'h1 << EVENT_SOLVE_DONE, "EVENTS after the solve");
+    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h1 << EVENT_WINDOW_DONE | 32'h1 << EVENT_SOLVE_DONE |
+                32'(saturated_through(0, windows - 1)) << EVENT_SATURATED, "EVENTS after the solve");
     expect_read(ADDR_STATUS, status_bit(STATUS_ACTIVE_BANK) | 32'hFF00, 32'(!bank) << STATUS_ACTIVE_BANK,
                 "STATUS after the swap");
 
@@ -1835,7 +1977,7 @@
     join_none
     wait_cycles(200);
     expect_read(ADDR_SHORT_FRAMES, 32'hFFFF, 32'd1, "SHORT_FRAMES after a short frame");
-    expect_read(ADDR_EVENTS, 32'h1F, 32'h1 << EVENT_SHORT_FRAME | 32'h1 << EVENT_DROPPED_FRAME, "EVENTS during the sweep");
+    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h1 << EVENT_SHORT_FRAME | 32'h1 << EVENT_DROPPED_FRAME, "EVENTS during the sweep");
     expect_read(ADDR_STATUS, status_bit(STATUS_BUSY) | status_bit(STATUS_CORRELATING) | 32'hFF00,
                 status_bit(STATUS_BUSY) | status_bit(STATUS_CORRELATING), "STATUS during the sweep");
     check(irq == 1'b1, "irq low with DROPPED_FRAME pending and enabled");
@@ -1843,16 +1985,16 @@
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
@@ -1883,7 +2025,7 @@
     check_capture_words(0, 88, 44, "capture of a truncated burst");
     frame_from_case(0, 0);
     check_capture_words(130, 255, 125, "capture words after a truncated burst");
-    expect_read(ADDR_EVENTS, 32'h07, 32'h1 << EVENT_WINDOW_DONE, "EVENTS after a truncated burst");
+    expect_read(ADDR_EVENTS, 32'h27, 32'h1 << EVENT_WINDOW_DONE, "EVENTS after a truncated burst");
 
     // WINDOW READS AT THE SHORTEST SPACING
     // The bank holds one window's sums, so neighbouring words differ. The last
@@ -1901,8 +2043,8 @@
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
@@ -2034,8 +2176,8 @@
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
@@ -2114,7 +2256,7 @@
     write_known_words();
 
     // FIRST TRANSFER AFTER HRESETN
-    configure(8'h33, 16'h0, 5'h0A);
+    configure(8'h33, 16'h0, 6'h2A);
     pulse_hresetn(4);
     list_clear();
     list_add(1'b1, ADDR_DIAG_LOAD, 32'h1234);
@@ -2125,7 +2267,7 @@
     run_expecting_okay("first transfers after hresetn");
     check(list_rdata[1][15:0] == 16'h1234, $sformatf("DIAG_LOAD reads %h after the first write after hresetn", list_rdata[1]));
     check(list_rdata[2][7:0] == 8'h33, $sformatf("BURSTS reads %h after hresetn alone", list_rdata[2]));
-    check(list_rdata[3][4:0] == 5'h0A, $sformatf("IRQ_ENABLE reads %h after hresetn alone", list_rdata[3]));
+    check(list_rdata[3][5:0] == 6'h2A, $sformatf("IRQ_ENABLE reads %h after hresetn alone", list_rdata[3]));
     check(list_rdata[4] == ID_VALUE, $sformatf("ID reads %h after hresetn", list_rdata[4]));
 
     // HRESETN WITH AN EVENT PENDING
@@ -2171,13 +2313,13 @@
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
 
@@ -2510,7 +2652,7 @@
       list_add(1'b0, ADDR_BURSTS);
       list_add(1'b0, ADDR_DIAG_LOAD);
       run_expecting_okay("walking one");
-      check(list_rdata[3][4:0] == pattern[4:0], $sformatf("IRQ_ENABLE reads %h after %h", list_rdata[3], pattern));
+      check(list_rdata[3][5:0] == pattern[5:0], $sformatf("IRQ_ENABLE reads %h after %h", list_rdata[3], pattern));
       check(list_rdata[4][7:0] == pattern[7:0], $sformatf("BURSTS reads %h after %h", list_rdata[4], pattern));
       check(list_rdata[5][15:0] == pattern[15:0], $sformatf("DIAG_LOAD reads %h after %h", list_rdata[5], pattern));
     end
@@ -2571,10 +2713,10 @@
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
@@ -2643,7 +2785,7 @@
       bus_write(ADDR_CTRL, 32'h0);
       wait_granted("disable after a frame start");
     end
-    expect_read(ADDR_EVENTS, 32'h1F, 32'h0, "EVENTS after frame starts from idle");
+    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h0, "EVENTS after frame starts from idle");
     expect_read(ADDR_SHORT_FRAMES, 32'hFFFF, 32'h0, "SHORT_FRAMES after frame starts from idle");
 
     // EVENTS, INTERRUPT MASK AND A SWEEP NOT GRANTED
@@ -2656,18 +2798,18 @@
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
@@ -2691,24 +2833,24 @@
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
@@ -2789,6 +2931,7 @@
       end
       frame_from_case(0, window);
       send_frame(256);
+      check_window_saturated(0, window, name);
     end
 
     start = cycle;
