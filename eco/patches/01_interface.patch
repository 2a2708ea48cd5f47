--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -155,12 +155,12 @@
      - EVENTS
      - RW1C
      - 0
-     - [0] WINDOW_DONE, [1] SOLVE_DONE, [2] SOLVE_FAIL, [3] SHORT_FRAME, [4] DROPPED_FRAME
+     - [0] WINDOW_DONE, [1] SOLVE_DONE, [2] SOLVE_FAIL, [3] SHORT_FRAME, [4] DROPPED_FRAME, [5] SATURATED
    * - 0x0010
      - IRQ_ENABLE
      - RW
      - 0
-     - [4:0], one bit for each event
+     - [5:0], one bit for each event
    * - 0x0014
      - BURSTS
      - RW
@@ -196,6 +196,8 @@
 
 An event bit is set by its event and cleared by writing 1 to it. SOLVE_DONE is set only by a solve that loads the taps, and SOLVE_FAIL only by one that stops. When a set and a clear of one bit fall in the same cycle, the bit stays set. irq is the OR of the events enabled in IRQ_ENABLE, registered on hclk.
 
+SATURATED is set when a result set of a later window is added into the active bank and one of the correlations that it writes is clamped to the largest or smallest 32-bit value. The first window of a bank writes its sums instead of adding them, so it never clamps. SATURATED follows the bank write that clamped with the same delay as WINDOW_DONE follows the last bank write of the window. A clamp in the last result set of a window therefore sets SATURATED in the same cycle as WINDOW_DONE, and a clamp in an earlier set sets it earlier. The solve of that bank then runs on clamped correlations, and firmware can lower BURSTS and train again.
+
 BURSTS and DIAG_LOAD are copied into the bank's working registers when a bank starts, so a write takes effect at the next bank, and never half way through a bank or a solve. The swap copies the full bank's working diagonal load into the solver, which holds it until the solve ends.
 
 Writing ENABLE from 0 to 1 while BUSY is low starts a new active bank: its window count is zero, its first window writes instead of adding, and its working registers are copied. Writing ENABLE to 1 while BUSY is high enables capture but keeps the active bank as it is.
