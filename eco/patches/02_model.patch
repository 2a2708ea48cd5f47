--- a/model/fogbow_model.py
+++ b/model/fogbow_model.py
@@ -12,6 +12,7 @@
 MATRIX_ENTRIES = 78
 CORRELATIONS = MATRIX_ENTRIES + RAILS * TAPS_PER_RAIL
 BANK_WORDS = CORRELATIONS // 2
+LANES = 12
 PREAMBLE_SYMBOL = 32
 
 LANE_SUM_BITS = 27
@@ -140,6 +141,23 @@
     return result
 
 
+def result_sets():
+    """Return (base, count) of each result set in the order the sweeps deliver them."""
+    sets = [(base, LANES) for base in range(0, CORRELATIONS - LANES + 1, LANES)]
+    leftover = CORRELATIONS % LANES
+    if leftover:
+        sets.append((CORRELATIONS - leftover, leftover))
+    return sets
+
+
+def clamped_sets(bank, sums):
+    """Count the result sets of a window whose add into the bank clamps a correlation. A fresh bank never clamps."""
+    if bank is None:
+        return 0
+    clamped = [saturate(entry + value, BANK_BITS) != entry + value for entry, value in zip(bank, sums)]
+    return sum(any(clamped[base:base + count]) for base, count in result_sets())
+
+
 def bank_words(bank):
     words = []
     for word in range(BANK_WORDS):
@@ -373,6 +391,7 @@
     def __init__(self):
         self.solves = []
         self.last_bank = None
+        self.saturated = []              # clamping result sets of each window sent
         self.taps = [0] * (RAILS * TAPS_PER_RAIL)
         self.failed_column = 0
 
@@ -384,7 +403,9 @@
     bank = None
     count = 0
     for window in range(windows):
-        bank = accumulate(bank, window_sums[window % len(window_sums)])
+        sums = window_sums[window % len(window_sums)]
+        result.saturated.append(clamped_sets(bank, sums))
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
+        "saturated.hex": hex_lines(result.saturated, 1),
     }
     for name, text in files.items():
         with open(os.path.join(folder, name), "w") as handle:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,6 +1,7 @@
 import filecmp
 import os
 import random
+import re
 import tempfile
 import unittest
 
@@ -10,9 +11,10 @@
 ONE = model.ONE
 TOP = (1 << 17) - 1
 BOTTOM = -(1 << 17)
-CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
+ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
+CASES = os.path.join(ROOT, "tests", "cases")
 CASE_NAMES = ["workload", "single", "zero", "zero_load", "extreme", "saturate"]
-CASE_FILES = ["params.hex", "preamble.hex", "beats.hex", "bank.hex", "taps.hex", "corr.hex"]
+CASE_FILES = ["params.hex", "preamble.hex", "beats.hex", "bank.hex", "taps.hex", "corr.hex", "saturated.hex"]
 
 
 def silent_window():
@@ -99,6 +101,45 @@
         bank = model.accumulate([(1 << 31) - 10], [20])
         self.assertEqual(model.accumulate(bank, [-(1 << 26)]), [(1 << 31) - 1 - (1 << 26)])
 
+    def test_result_sets_follow_sweeps(self):
+        sets = model.result_sets()
+        self.assertEqual(sets, [(base, 12) for base in range(0, 120, 12)] + [(120, 6)])
+        covered = [index for base, count in sets for index in range(base, base + count)]
+        self.assertEqual(covered, list(range(model.CORRELATIONS)))
+
+    def test_lanes_match_package(self):
+        package = os.path.join(ROOT, "rtl", "fogbow_pkg.sv")
+        with open(package) as handle:
+            lanes = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
+        self.assertIsNotNone(lanes)
+        self.assertEqual(model.LANES, int(lanes.group(1)))
+
+    def test_clamped_sets(self):
+        top = (1 << 31) - 1
+        quiet = [0] * model.CORRELATIONS
+
+        def clamping(*indices, value=top):
+            bank = list(quiet)
+            sums = list(quiet)
+            for index in indices:
+                bank[index] = value
+                sums[index] = 1 if value > 0 else -1
+            return model.clamped_sets(bank, sums)
+
+        self.assertEqual(model.clamped_sets(None, [1 << 26] * model.CORRELATIONS), 0)
+        self.assertEqual(model.clamped_sets(quiet, quiet), 0)
+        self.assertEqual(clamping(0, 11), 1)
+        self.assertEqual(clamping(11, 12), 2)
+        self.assertEqual(clamping(119, 120), 2)
+        self.assertEqual(clamping(125), 1)
+        self.assertEqual(clamping(5, 40, value=-top - 1), 2)
+        self.assertEqual(model.clamped_sets([top] * model.CORRELATIONS, [-5] * model.CORRELATIONS), 0)
+
+    def test_run_counts_every_window(self):
+        large = [(1 << 30) + 1] * model.CORRELATIONS
+        result = model.run([large], 5, 3, 0)
+        self.assertEqual(result.saturated, [0, 11, 11, 0, 11])
+
     def test_msub_saturates_after_subtraction(self):
         self.assertEqual(model.msub(131000, -1000, ONE), TOP)
         self.assertEqual(model.msub(-131000, 1000, ONE), BOTTOM)
@@ -334,6 +375,20 @@
                 self.assertEqual(taps, result.taps)
                 corr = [model.to_signed(value, 32) for value in read_hex(os.path.join(folder, "corr.hex"))]
                 self.assertEqual(corr, sums[0])
+                self.assertEqual(read_hex(os.path.join(folder, "saturated.hex")), result.saturated)
+
+    def test_saturated_windows(self):
+        cases = {case.name: case for case in gen_cases.build_cases()}
+        for name, case in cases.items():
+            with self.subTest(case=name):
+                case.run()
+                counts = case.result.saturated
+                clamped = case.counts.get("bank_saturate_positive", 0) + case.counts.get("bank_saturate_negative", 0)
+                self.assertEqual(len(counts), case.windows)
+                self.assertEqual(any(counts), clamped > 0)
+                self.assertEqual(counts[0], 0)
+        self.assertEqual(cases["saturate"].result.saturated, [0] * 32 + [4])
+        self.assertEqual(cases["workload"].result.saturated, [0, 0])
 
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
@@ -32,8 +32,13 @@
    * - corr.hex
      - 126
      - the window sums of the first stored window, sign-extended to 32 bits
+   * - saturated.hex
+     - one a window sent
+     - number of result sets of that window whose addition into the bank clamped a correlation (0 when none did), one hex digit
 
-Window ``k`` sends stored window ``k mod S``, where ``S`` is the last entry of params.hex. A solve happens after every BURSTS windows (0 counts as 1).
+Window ``k`` sends stored window ``k mod S``, where ``S`` is the last entry of params.hex. A solve happens after every BURSTS windows (0 counts as 1). The first window of each bank writes the bank instead of adding, so its line in saturated.hex is always 0.
+
+The accumulator adds a window as one result set a sweep, in sweep order. At 12 lanes, set ``s`` holds correlations ``12 s`` to ``12 s + 11`` for ``s`` = 0 to 9, and set 10 holds correlations 120 to 125 from the split sweep. A set counts once however many of its correlations clamp.
 
 Cases
 -----
@@ -100,7 +105,7 @@
 
 The workload and single windows are a QPSK preamble on both polarisations after polarisation mixing, IQ gain and phase imbalance, a skew on one rail (3/8 of a sample on XQ in workload, one sample on YI in single) and noise, at an RMS of about 40 LSBs. The two workload windows differ only in their noise.
 
-The extreme window is full scale, with XQ nearly and YQ exactly a one-sample copy of XI and YI. Its largest lane sum is 65,293,372, close to the 27-bit limit, and it saturates two reciprocals, one solution and one tap (2,047). The extreme_load case sends the same window under a diagonal load of 574, so its taps stay well inside full scale. They still move when bit 1 (2^-15) of the scaled factor entry L[9][5] is lost, so a fault in the low bits of the register file reaches the tap bus. The saturate window repeats 33 times with XI at -128 and YI at 127, so 15 bank entries saturate at 2^31 - 1 and 9 at -2^31. Its largest lane sum is 4,094 x 16,384, the full-scale limit.
+The extreme window is full scale, with XQ nearly and YQ exactly a one-sample copy of XI and YI. Its largest lane sum is 65,293,372, close to the 27-bit limit, and it saturates two reciprocals, one solution and one tap (2,047). The extreme_load case sends the same window under a diagonal load of 574, so its taps stay well inside full scale. They still move when bit 1 (2^-15) of the scaled factor entry L[9][5] is lost, so a fault in the low bits of the register file reaches the tap bus. The saturate window repeats 33 times with XI at -128 and YI at 127, so 15 bank entries saturate at 2^31 - 1 and 9 at -2^31. Its largest lane sum is 4,094 x 16,384 = 67,076,096, the full-scale limit. The sum of 32 windows still fits in 32 bits (2,146,435,072), so all 24 entries clamp in the addition of the last window, window 32. They are among correlations 0 to 44 and fall in each of the first four result sets, so line 32 of its saturated.hex reads 4 and every other line 0. Window 32 therefore sets SATURATED four times, one sweep apart, well before its WINDOW_DONE. No other case clamps.
 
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
+4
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
