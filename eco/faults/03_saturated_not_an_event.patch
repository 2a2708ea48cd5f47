Fault: the SATURATED pulse does not set its EVENTS bit
Assertion: a_event_set_wins
Run: +test=saturate

--- a/rtl/fogbow_regs.sv
+++ b/rtl/fogbow_regs.sv
@@ -394,7 +394,7 @@
   end
 
   // EVENTS
-  assign event_set = {ev_saturated, ev_dropped_frame, ev_short_frame, ev_solve_fail, ev_solve_done, ev_window_done};
+  assign event_set = {1'b0, ev_dropped_frame, ev_short_frame, ev_solve_fail, ev_solve_done, ev_window_done};
   assign event_clear = write_events ? access_wdata[5:0] : 6'd0;
   assign events_next = (events & ~event_clear) | event_set;
   assign irq_enable_next = write_irq_enable ? access_wdata[5:0] : irq_enable;
