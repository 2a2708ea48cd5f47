import filecmp
import os
import random
import re
import tempfile
import unittest

import fogbow_model as model
import gen_cases

ONE = model.ONE
TOP = (1 << 17) - 1
BOTTOM = -(1 << 17)
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = ["workload", "single", "zero", "zero_load", "extreme", "saturate"]
TIE_CASES = os.path.join(CASES, "load_ties")
TIE_CASE_NAMES = ["extreme_load"]
CASE_FOLDERS = [(CASES, name) for name in CASE_NAMES] + [(TIE_CASES, name) for name in TIE_CASE_NAMES]
CASE_FILES = ["params.hex", "preamble.hex", "beats.hex", "bank.hex", "taps.hex", "corr.hex", "saturated.hex"]


def silent_window():
    return [[0] * model.WINDOW_SAMPLES for _ in range(model.RAILS)]


def diagonal_bank(values):
    bank = [0] * model.CORRELATIONS
    for row, value in enumerate(values):
        bank[model.diagonal_index(row)] = value
    return bank


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split("\n") if line]


class RoundingTest(unittest.TestCase):

    def test_data_product_ties_round_up(self):
        self.assertEqual(model.prod(3, ONE // 2), 2)
        self.assertEqual(model.prod(1, ONE // 2), 1)
        self.assertEqual(model.prod(-1, ONE // 2), 0)
        self.assertEqual(model.prod(-3, ONE // 2), -1)
        self.assertEqual(model.prod(-5, ONE // 2), -2)

    def test_data_products_off_the_tie(self):
        self.assertEqual(model.round_data(3 * (1 << 15) - 1), 1)
        self.assertEqual(model.round_data(-3 * (1 << 15) - 1), -2)
        self.assertEqual(model.prod(3 * ONE // 4, 3 * ONE // 4), 36864)
        self.assertEqual(model.prod(-3 * ONE // 4, 3 * ONE // 4), -36864)

    def test_reciprocal_product_ties_round_up(self):
        self.assertEqual(model.prod(3, 1 << 11, True), 2)
        self.assertEqual(model.prod(-3, 1 << 11, True), -1)
        self.assertEqual(model.prod(-1, 1 << 11, True), 0)
        self.assertEqual(model.prod(ONE, 1 << 12, True), ONE)
        self.assertEqual(model.prod(-ONE // 2, 3 << 12, True), -3 * ONE // 2)

    def test_msub_subtracts_rounded_product(self):
        self.assertEqual(model.msub(10, 3, ONE // 2), 8)
        self.assertEqual(model.msub(10, -3, ONE // 2), 11)
        self.assertEqual(model.msub(ONE, ONE // 2, ONE // 2), 3 * ONE // 4)

    def test_prod_by_one_loads_value(self):
        for value in [BOTTOM, -65537, -1, 0, 1, 12345, TOP]:
            self.assertEqual(model.prod(value, ONE), value)

    def test_loader_rounds_half_even(self):
        self.assertEqual(model.scale(5, -1), 2)
        self.assertEqual(model.scale(7, -1), 4)
        self.assertEqual(model.scale(-5, -1), -2)
        self.assertEqual(model.scale(-7, -1), -4)
        self.assertEqual(model.scale(6, -2), 2)
        self.assertEqual(model.scale(2, -2), 0)
        self.assertEqual(model.scale(9, -2), 2)

    def test_loader_adds_load_before_rounding(self):
        self.assertEqual(model.scale(2, -2, 1), 2)
        self.assertEqual(model.scale(-2, -2, 1), 0)
        self.assertEqual(model.scale(3, 4, 5), 53)

    def test_loader_tie_parity_of_sum(self):
        # bits 0 and 1 unequal
        self.assertEqual(model.scale(3, -1), 2)
        self.assertEqual(model.scale(5, -1, 1), 4)
        self.assertEqual(model.scale(3, -1, 1), 2)
        self.assertEqual(model.scale(-3, -1), -2)
        self.assertEqual(model.scale(-5, -1, 1), -2)
        self.assertEqual(model.scale(88, -4), 6)
        self.assertEqual(model.scale(88, -4, 1), 6)

    def test_parity_fault_moves_only_ties(self):
        for value, exponent, load in [(3, -1, 0), (5, -1, 1), (-3, -1, 0), (-5, -1, 1), (88, -4, 1)]:
            self.assertNotEqual(gen_cases.scale_parity_bit_one(value, exponent, load), model.scale(value, exponent, load))
        for value, exponent, load in [(1, -1, 0), (7, -1, 1), (6, -1, 3), (89, -4, 1), (-9, 2, 5), (1 << 20, 0, 0)]:
            self.assertEqual(gen_cases.scale_parity_bit_one(value, exponent, load), model.scale(value, exponent, load))

    def test_tap_rounds_half_even(self):
        self.assertEqual(model.tap(32), 0)
        self.assertEqual(model.tap(96), 2)
        self.assertEqual(model.tap(-32), 0)
        self.assertEqual(model.tap(-96), -2)
        self.assertEqual(model.tap(33), 1)
        self.assertEqual(model.tap(-33), -1)
        self.assertEqual(model.tap(ONE), 1024)


class SaturationTest(unittest.TestCase):

    def test_first_window_writes(self):
        self.assertEqual(model.accumulate(None, [5, -7]), [5, -7])

    def test_bank_saturates_both_ways(self):
        bank = [(1 << 31) - 10, -(1 << 31) + 10, 100]
        self.assertEqual(model.accumulate(bank, [20, -20, -300]), [(1 << 31) - 1, -(1 << 31), -200])

    def test_bank_leaves_saturation(self):
        bank = model.accumulate([(1 << 31) - 10], [20])
        self.assertEqual(model.accumulate(bank, [-(1 << 26)]), [(1 << 31) - 1 - (1 << 26)])

    def test_result_sets_follow_sweeps(self):
        sets = model.result_sets()
        self.assertEqual(sets, [(base, 12) for base in range(0, 120, 12)] + [(120, 6)])
        covered = [index for base, count in sets for index in range(base, base + count)]
        self.assertEqual(covered, list(range(model.CORRELATIONS)))

    def test_lanes_match_package(self):
        package = os.path.join(ROOT, "rtl", "fogbow_pkg.sv")
        with open(package) as handle:
            lanes = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
        self.assertIsNotNone(lanes)
        self.assertEqual(model.LANES, int(lanes.group(1)))

    def test_clamped_sets(self):
        top = (1 << 31) - 1
        quiet = [0] * model.CORRELATIONS

        def clamping(*indices, value=top):
            bank = list(quiet)
            sums = list(quiet)
            for index in indices:
                bank[index] = value
                sums[index] = 1 if value > 0 else -1
            return model.clamped_sets(bank, sums)

        self.assertEqual(model.clamped_sets(None, [1 << 26] * model.CORRELATIONS), 0)
        self.assertEqual(model.clamped_sets(quiet, quiet), 0)
        self.assertEqual(clamping(0, 11), 1)
        self.assertEqual(clamping(11, 12), 2)
        self.assertEqual(clamping(119, 120), 2)
        self.assertEqual(clamping(125), 1)
        self.assertEqual(clamping(5, 40, value=-top - 1), 2)
        self.assertEqual(model.clamped_sets([top] * model.CORRELATIONS, [-5] * model.CORRELATIONS), 0)

    def test_run_counts_every_window(self):
        large = [(1 << 30) + 1] * model.CORRELATIONS
        result = model.run([large], 5, 3, 0)
        self.assertEqual(result.saturated, [0, 11, 11, 0, 11])

    def test_msub_saturates_after_subtraction(self):
        self.assertEqual(model.msub(131000, -1000, ONE), TOP)
        self.assertEqual(model.msub(-131000, 1000, ONE), BOTTOM)
        self.assertEqual(model.msub(TOP, TOP, TOP), -131069)

    def test_product_saturates_as_result(self):
        self.assertEqual(model.prod(100000, 100000), TOP)
        self.assertEqual(model.prod(-100000, 100000), BOTTOM)
        self.assertEqual(model.prod(TOP, TOP, True), TOP)

    def test_loader_saturates(self):
        self.assertEqual(model.scale(1 << 20, 0), TOP)
        self.assertEqual(model.scale(-(1 << 20), 0), BOTTOM)
        self.assertEqual(model.scale(1 << 16, 1, 1), TOP)

    def test_tap_saturates(self):
        self.assertEqual(model.tap(TOP), 2047)
        self.assertEqual(model.tap(BOTTOM), -2048)
        self.assertEqual(model.tap(2047 * 64 + 31), 2047)


class ScalingTest(unittest.TestCase):

    def test_exponent(self):
        self.assertEqual(model.scaling_exponent(diagonal_bank([0] * 12)), 15)
        self.assertEqual(model.scaling_exponent(diagonal_bank([1] * 12)), 15)
        self.assertEqual(model.scaling_exponent(diagonal_bank([3] + [0] * 11)), 14)
        self.assertEqual(model.scaling_exponent(diagonal_bank([0] * 11 + [1 << 15])), 0)
        self.assertEqual(model.scaling_exponent(diagonal_bank([5, (1 << 31) - 1] + [0] * 10)), -15)

    def test_largest_diagonal_lands_in_upper_half(self):
        for largest in [2, 3, 1000, 65535, 65536, 5_000_000, (1 << 31) - 1]:
            bank = diagonal_bank([largest] + [1] * 11)
            loaded = model.scale(largest, model.scaling_exponent(bank))
            self.assertTrue(ONE // 2 <= loaded <= ONE, largest)


class ReciprocalSquareRootTest(unittest.TestCase):

    def test_known_values(self):
        self.assertEqual(model.rsqrt(ONE), 4096)
        self.assertEqual(model.rsqrt(ONE // 4), 8192)
        self.assertEqual(model.rsqrt(4096), 16384)
        self.assertEqual(model.rsqrt(65), 130182)

    def test_against_float(self):
        for pivot in list(range(65, 2000, 7)) + list(range(2000, TOP + 1, 97)) + [TOP]:
            exact = 2.0 ** 20 / pivot ** 0.5
            self.assertLessEqual(abs(model.rsqrt(pivot) - exact), 1.0 + exact / 1000.0, pivot)

    def test_saturates(self):
        for pivot in [1, 2, 17, 63, 64]:
            self.assertEqual(model.rsqrt(pivot), TOP)
        self.assertLess(model.rsqrt(65), TOP)


class CorrelationTest(unittest.TestCase):

    def test_numbering_and_delays(self):
        rails = silent_window()
        rails[0][10] = 3
        rails[1][11] = 5
        bits = [[0] * model.WINDOW_SAMPLES for _ in range(model.RAILS)]
        sums = model.correlate(rails, bits)
        self.assertEqual(sums[model.matrix_index(0, 0)], 9)
        self.assertEqual(sums[model.matrix_index(2, 2)], 9)
        self.assertEqual(sums[model.matrix_index(3, 1)], 15)
        self.assertEqual(sums[model.matrix_index(5, 0)], 0)
        self.assertEqual(sums[model.matrix_index(4, 2)], 15)
        self.assertEqual(sums[model.cross_index(2, 0)], 96)
        self.assertEqual(sums[model.cross_index(3, 5)], 160)
        self.assertEqual(sum(1 for value in sums if value), 8 + 24)

    def test_window_edges(self):
        rails = silent_window()
        rails[0][0] = 7
        rails[0][4095] = 2
        bits = [[0] * model.WINDOW_SAMPLES for _ in range(model.RAILS)]
        bits[0][0] = 1
        bits[0][4095] = 1
        bits[1][1] = 1
        sums = model.correlate(rails, bits)
        self.assertEqual(sums[model.matrix_index(2, 2)], 49)
        self.assertEqual(sums[model.matrix_index(0, 0)], 4)
        self.assertEqual(sums[model.matrix_index(1, 1)], 0)
        self.assertEqual(sums[model.cross_index(0, 2)], 224)
        self.assertEqual(sums[model.cross_index(1, 2)], -224)
        self.assertEqual(sums[model.cross_index(0, 0)], 64)

    def test_full_scale_sum_fits(self):
        rails = [[-128] * model.WINDOW_SAMPLES for _ in range(model.RAILS)]
        bits = [[1] * model.WINDOW_SAMPLES for _ in range(model.RAILS)]
        sums = model.correlate(rails, bits)
        self.assertEqual(sums[0], 4094 * 16384)
        self.assertEqual(sums[model.cross_index(0, 0)], 4094 * 4096)


class FailureTest(unittest.TestCase):

    def test_zero_window_fails_at_column_zero(self):
        result = model.solve([0] * model.CORRELATIONS, 0)
        self.assertEqual(result.failed_column, 0)
        self.assertIsNone(result.taps)
        self.assertEqual(result.exponent, 15)

    def test_zero_window_with_load_gives_zero_taps(self):
        result = model.solve([0] * model.CORRELATIONS, 4096)
        self.assertTrue(result.loaded)
        self.assertEqual(result.taps, [0] * 48)
        self.assertEqual(result.registers[model.diagonal_index(11)], 16384)

    def test_negative_pivot_stops(self):
        bank = diagonal_bank([1 << 20] * 12)
        bank[model.matrix_index(2, 1)] = 1 << 20
        bank[model.diagonal_index(2)] = 1 << 19
        self.assertEqual(model.solve(bank, 0).failed_column, 2)

    def test_zero_pivot_stops(self):
        bank = diagonal_bank([1 << 20] * 12)
        bank[model.diagonal_index(7)] = 0
        self.assertEqual(model.solve(bank, 0).failed_column, 7)
        self.assertTrue(model.solve(bank, 1).loaded)

    def test_failed_solve_keeps_taps(self):
        rng = random.Random(7)
        rails = [[rng.randrange(-60, 61) for _ in range(model.WINDOW_SAMPLES)] for _ in range(model.RAILS)]
        bits = [[rng.getrandbits(1) for _ in range(model.WINDOW_SAMPLES)] for _ in range(model.RAILS)]
        good = model.correlate(rails, bits)
        first = model.run([good], 1, 1, 0)
        both = model.run([good, [0] * model.CORRELATIONS], 2, 1, 0)
        self.assertTrue(both.solves[0].loaded)
        self.assertEqual(both.solves[1].failed_column, 0)
        self.assertEqual(both.taps, first.taps)
        self.assertEqual(both.failed_column, 0)


class RunTest(unittest.TestCase):

    def test_bursts_group_windows(self):
        first = [10] * model.CORRELATIONS
        second = [-3] * model.CORRELATIONS
        result = model.run([first, second], 5, 2, 0)
        self.assertEqual(len(result.solves), 2)
        self.assertEqual(result.last_bank, [7] * model.CORRELATIONS)
        self.assertEqual(model.run([first, second], 3, 0, 0).last_bank, first)

    def test_bank_words(self):
        bank = list(range(model.CORRELATIONS))
        bank[1] = -1
        words = model.bank_words(bank)
        self.assertEqual(len(words), 63)
        self.assertEqual(words[0], 0xFFFFFFFF00000000)
        self.assertEqual(words[62], 125 << 32 | 124)

    def test_packing(self):
        rails = silent_window()
        rails[0][0] = -1
        rails[3][15] = 0x12
        rails[2][17] = -128
        word = model.beat_word(rails, 0)
        self.assertEqual(word & 0xFF, 0xFF)
        self.assertEqual(word >> 504, 0x12)
        self.assertEqual(model.beat_word(rails, 1) >> 264 & 0xFF, 0x80)
        bits = [[0] * model.WINDOW_SAMPLES for _ in range(model.RAILS)]
        bits[2][3] = 1
        self.assertEqual(model.preamble_word(bits, 0), 1 << 35)
        self.assertEqual(model.unpack_beats([model.beat_word(rails, beat) for beat in range(256)]), rails)


class ChannelTest(unittest.TestCase):

    def test_taps_recover_preamble(self):
        channel = gen_cases.Channel(40.0, gain=(1.15, 0.9), leak=(0.2, -0.1), skew=(3, 1.0), noise=0.5)
        rng = random.Random(99)
        bits = gen_cases.preamble(rng)
        rails = channel.rails(rng, gen_cases.symbols_of(bits))
        window = gen_cases.window_bits(bits)
        bank = model.correlate(rails, window)
        result = model.solve(bank, 16)
        self.assertTrue(result.loaded)

        outputs = model.apply_taps(result.taps, rails)
        targets = model.desired(window)
        error = sum((output - target) ** 2 for rail in range(4) for output, target in zip(outputs[rail], targets[rail]))
        signal = sum(target ** 2 for rail in targets for target in rail)
        self.assertLess(error / signal, 1e-3)

        passthrough = [0] * 48
        for rail in range(4):
            passthrough[12 * rail + 3 * rail + 1] = 819
        outputs = model.apply_taps(passthrough, rails)
        uncorrected = sum((output - target) ** 2 for rail in range(4) for output, target in zip(outputs[rail], targets[rail]))
        self.assertGreater(uncorrected / signal, 0.1)

        reference = model.float_solve(bank, 16)
        for rail in range(4):
            for entry in range(12):
                expected = reference[rail][entry] * 1024
                self.assertLessEqual(abs(result.taps[12 * rail + entry] - expected), 1.5, (rail, entry))

    def test_skewed_rail_uses_delay_zero(self):
        channel = gen_cases.Channel(40.0, skew=(3, 1.0), noise=0.5)
        rng = random.Random(5)
        bits = gen_cases.preamble(rng)
        rails = channel.rails(rng, gen_cases.symbols_of(bits))
        taps = model.solve(model.correlate(rails, gen_cases.window_bits(bits)), 16).taps
        self.assertGreater(taps[3 * 12 + 9], 700)
        self.assertLess(abs(taps[3 * 12 + 10]), 20)
        self.assertGreater(taps[0 * 12 + 1], 700)


class CaseFileTest(unittest.TestCase):

    def test_cases_match_model(self):
        for root, name in CASE_FOLDERS:
            with self.subTest(case=os.path.join(os.path.basename(root), name)):
                folder = os.path.join(root, name)
                params = read_hex(os.path.join(folder, "params.hex"))
                self.assertEqual(len(params), 8)
                windows, bursts, diag_load, outcome, column, exponent, solves, stored = params
                beats = read_hex(os.path.join(folder, "beats.hex"))
                self.assertEqual(len(beats), 256 * stored)
                preamble = model.unpack_preamble(read_hex(os.path.join(folder, "preamble.hex")))
                sums = [model.correlate(model.unpack_beats(beats[256 * k:256 * (k + 1)]), preamble) for k in range(stored)]
                result = model.run(sums, windows, bursts, diag_load)

                self.assertEqual(solves, len(result.solves))
                self.assertEqual(outcome, 0 if result.solves[-1].loaded else 1)
                self.assertEqual(column, result.failed_column)
                self.assertEqual(model.to_signed(exponent, 5), result.solves[-1].exponent)
                self.assertEqual(read_hex(os.path.join(folder, "bank.hex")), model.bank_words(result.last_bank))
                taps = [model.to_signed(value, 12) for value in read_hex(os.path.join(folder, "taps.hex"))]
                self.assertEqual(taps, result.taps)
                corr = [model.to_signed(value, 32) for value in read_hex(os.path.join(folder, "corr.hex"))]
                self.assertEqual(corr, sums[0])
                self.assertEqual(read_hex(os.path.join(folder, "saturated.hex")), result.saturated)

    def test_saturated_windows(self):
        cases = {case.name: case for case in gen_cases.build_cases()}
        for name, case in cases.items():
            with self.subTest(case=name):
                case.run()
                counts = case.result.saturated
                clamped = case.counts.get("bank_saturate_positive", 0) + case.counts.get("bank_saturate_negative", 0)
                self.assertEqual(len(counts), case.windows)
                self.assertEqual(any(counts), clamped > 0)
                self.assertEqual(counts[0], 0)
        self.assertEqual(cases["saturate"].result.saturated, [0] * 32 + [4])
        self.assertEqual(cases["workload"].result.saturated, [0, 0])

    def test_generator_reproduces_cases(self):
        with tempfile.TemporaryDirectory() as scratch:
            for subfolder, cases in (("cases", gen_cases.build_cases()), (os.path.join("cases", "load_ties"), gen_cases.build_tie_cases())):
                for case in cases:
                    case.run()
                    gen_cases.check_coverage(case)
                    gen_cases.write_case(case, os.path.join(scratch, subfolder))
            for root, name in CASE_FOLDERS:
                subfolder = os.path.relpath(root, os.path.join(ROOT, "tests"))
                for file in CASE_FILES:
                    with self.subTest(case=os.path.join(subfolder, name), file=file):
                        written = os.path.join(scratch, subfolder, name, file)
                        self.assertTrue(filecmp.cmp(written, os.path.join(root, name, file), shallow=False))

    def test_tie_case_scales_by_half(self):
        case = gen_cases.build_tie_cases()[0]
        case.run()
        self.assertEqual(case.result.solves[0].exponent, -1)
        self.assertTrue(case.result.solves[0].loaded)
        self.assertGreaterEqual(case.counts["load_tie"], 30)


if __name__ == "__main__":
    unittest.main()
