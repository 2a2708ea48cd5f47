Fault: SATURATED is raised at every window end, clamped or not
Assertion: a_saturated_only_on_clamp
Run: +test=workload

--- a/rtl/fogbow_accumulator.sv
+++ b/rtl/fogbow_accumulator.sv
@@ -255,7 +255,7 @@
       ev_saturated <= 1'b0;
     end else begin
       ev_window_done <= window_end;
-      ev_saturated <= write_valid & (|write_clamp);
+      ev_saturated <= write_valid & (write_last | (|write_clamp));
       if (window_end) begin
         swap_pending <= 1'b1;
         count_reached <= next_count >= working_bursts;
