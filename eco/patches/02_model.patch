--- a/model/fogbow_model.py
+++ b/model/fogbow_model.py
@@ -140,6 +140,13 @@
     return result
 
 
+def clamps(bank, sums):
+    """Tell whether adding a window into a bank clamps any correlation. A fresh bank never clamps."""
+    if bank is None:
+        return False
+    return any(saturate(entry + value, BANK_BITS) != entry + value for entry, value in zip(bank, sums))
+
+
 def bank_words(bank):
     words = []
     for word in range(BANK_WORDS):
@@ -373,6 +380,7 @@
     def __init__(self):
         self.solves = []
         self.last_bank = None
+        self.saturated = []              # one flag a window sent, set when its add clamped
         self.taps = [0] * (RAILS * TAPS_PER_RAIL)
         self.failed_column = 0
 
@@ -384,7 +392,9 @@
     bank = None
     count = 0
     for window in range(windows):
-        bank = accumulate(bank, window_sums[window % len(window_sums)])
+        sums = window_sums[window % len(window_sums)]
+        result.saturated.append(clamps(bank, sums))
+        bank = accumulate(bank, sums)
         count += 1
         if count < per_bank:
             continue
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -322,6 +322,7 @@
         "bank.hex": hex_lines(model.bank_words(result.last_bank), 16),
         "taps.hex": hex_lines((model.to_unsigned(value, model.TAP_BITS) for value in result.taps), 3),
         "corr.hex": hex_lines((model.to_unsigned(value, 32) for value in case.sums[0]), 8),
+        "saturated.hex": hex_lines((int(flag) for flag in result.saturated), 1),
     }
     for name, text in files.items():
         with open(os.path.join(folder, name), "w") as handle:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,7 +12,7 @@
 BOTTOM = -(1 << 17)
 CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
 CASE_NAMES = ["workload", "single", "zero", "zero_load", "extreme", "saturate"]
-CASE_FILES = ["params.hex", "preamble.hex", "beats.hex", "bank.hex", "taps.hex", "corr.hex"]
+CASE_FILES = ["params.hex", "preamble.hex", "beats.hex", "bank.hex", "taps.hex", "corr.hex", "saturated.hex"]
 
 
 def silent_window():
@@ -99,6 +99,19 @@
         bank = model.accumulate([(1 << 31) - 10], [20])
         self.assertEqual(model.accumulate(bank, [-(1 << 26)]), [(1 << 31) - 1 - (1 << 26)])
 
+    def test_clamp_flag(self):
+        top = (1 << 31) - 1
+        self.assertFalse(model.clamps(None, [(1 << 26)] * 3))
+        self.assertFalse(model.clamps([top - 20, -top, 0], [20, -1, -(1 << 26)]))
+        self.assertTrue(model.clamps([top - 20, 0], [21, 0]))
+        self.assertTrue(model.clamps([0, -top], [0, -2]))
+        self.assertFalse(model.clamps([top], [-5]))
+
+    def test_run_flags_every_window(self):
+        large = [(1 << 30) + 1] * model.CORRELATIONS
+        result = model.run([large], 5, 3, 0)
+        self.assertEqual(result.saturated, [False, True, True, False, True])
+
     def test_msub_saturates_after_subtraction(self):
         self.assertEqual(model.msub(131000, -1000, ONE), TOP)
         self.assertEqual(model.msub(-131000, 1000, ONE), BOTTOM)
@@ -334,6 +347,20 @@
                 self.assertEqual(taps, result.taps)
                 corr = [model.to_signed(value, 32) for value in read_hex(os.path.join(folder, "corr.hex"))]
                 self.assertEqual(corr, sums[0])
+                self.assertEqual(read_hex(os.path.join(folder, "saturated.hex")), [int(flag) for flag in result.saturated])
+
+    def test_saturated_windows(self):
+        cases = {case.name: case for case in gen_cases.build_cases()}
+        for name, case in cases.items():
+            with self.subTest(case=name):
+                case.run()
+                flags = case.result.saturated
+                clamped = case.counts.get("bank_saturate_positive", 0) + case.counts.get("bank_saturate_negative", 0)
+                self.assertEqual(len(flags), case.windows)
+                self.assertEqual(any(flags), clamped > 0)
+                self.assertFalse(flags[0])
+        self.assertEqual(cases["saturate"].result.saturated, [False] * 32 + [True])
+        self.assertEqual(cases["workload"].result.saturated, [False, False])
 
     def test_generator_reproduces_cases(self):
         with tempfile.TemporaryDirectory() as scratch:
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -6,7 +6,7 @@
 Files
 -----
 
-Each case is a folder with the six files below.
+Each case is a folder with the seven files below.
 
 .. list-table::
    :header-rows: 1
@@ -32,8 +32,11 @@
    * - corr.hex
      - 126
      - the window sums of the first stored window, sign-extended to 32 bits
+   * - saturated.hex
+     - one a window sent
+     - 1 when the addition of that window into its bank clamped a correlation, else 0, one hex digit
 
-Window ``k`` sends stored window ``k mod S``, where ``S`` is the last entry of params.hex. A solve happens after every BURSTS windows (0 counts as 1).
+Window ``k`` sends stored window ``k mod S``, where ``S`` is the last entry of params.hex. A solve happens after every BURSTS windows (0 counts as 1). The first window of each bank writes the bank instead of adding, so its line in saturated.hex is always 0.
 
 Cases
 -----
@@ -100,7 +103,7 @@
 
 The workload and single windows are a QPSK preamble on both polarisations after polarisation mixing, IQ gain and phase imbalance, a skew on one rail (3/8 of a sample on XQ in workload, one sample on YI in single) and noise, at an RMS of about 40 LSBs. The two workload windows differ only in their noise.
 
-The extreme window is full scale, with XQ nearly and YQ exactly a one-sample copy of XI and YI. Its largest lane sum is 65,293,372, close to the 27-bit limit, and it saturates two reciprocals, one solution and one tap (2,047). The extreme_load case sends the same window under a diagonal load of 574, so its taps stay well inside full scale. They still move when bit 1 (2^-15) of the scaled factor entry L[9][5] is lost, so a fault in the low bits of the register file reaches the tap bus. The saturate window repeats 33 times with XI at -128 and YI at 127, so 15 bank entries saturate at 2^31 - 1 and 9 at -2^31. Its largest lane sum is 4,094 x 16,384, the full-scale limit.
+The extreme window is full scale, with XQ nearly and YQ exactly a one-sample copy of XI and YI. Its largest lane sum is 65,293,372, close to the 27-bit limit, and it saturates two reciprocals, one solution and one tap (2,047). The extreme_load case sends the same window under a diagonal load of 574, so its taps stay well inside full scale. They still move when bit 1 (2^-15) of the scaled factor entry L[9][5] is lost, so a fault in the low bits of the register file reaches the tap bus. The saturate window repeats 33 times with XI at -128 and YI at 127, so 15 bank entries saturate at 2^31 - 1 and 9 at -2^31. Its largest lane sum is 4,094 x 16,384 = 67,076,096, the full-scale limit. The sum of 32 windows still fits in 32 bits (2,146,435,072), so all 24 entries clamp in the addition of the last window, window 32, which is the only 1 in its saturated.hex. They are among correlations 0 to 44, which the first four sweeps form at 12 lanes, so that window sets SATURATED well before its WINDOW_DONE. No other case clamps.
 
 Ties and coverage
 -----------------
--- a/tests/cases/extreme/saturated.hex
+++ b/tests/cases/extreme/saturated.hex
@@ -0,0 +1 @@
+0
--- a/tests/cases/extreme_load/saturated.hex
+++ b/tests/cases/extreme_load/saturated.hex
@@ -0,0 +1 @@
+0
--- a/tests/cases/saturate/saturated.hex
+++ b/tests/cases/saturate/saturated.hex
@@ -0,0 +1,33 @@
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+1
--- a/tests/cases/single/saturated.hex
+++ b/tests/cases/single/saturated.hex
@@ -0,0 +1 @@
+0
--- a/tests/cases/workload/saturated.hex
+++ b/tests/cases/workload/saturated.hex
@@ -0,0 +1,2 @@
+0
+0
--- a/tests/cases/zero/saturated.hex
+++ b/tests/cases/zero/saturated.hex
@@ -0,0 +1 @@
+0
--- a/tests/cases/zero_load/saturated.hex
+++ b/tests/cases/zero_load/saturated.hex
@@ -0,0 +1 @@
+0
