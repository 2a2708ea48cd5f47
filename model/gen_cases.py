#!/usr/bin/env python3
import argparse
import os
import random
import sys

import fogbow_model as model

GUARD = 4
HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_OUTPUT = os.path.join(os.path.dirname(HERE), "tests", "cases")


# CHANNEL
class Channel:
    """Received rails of a QPSK preamble after polarisation mixing, IQ imbalance, skew and noise.

    Only +, *, / and round() of doubles are used, never a libm call, so the
    samples are the same on every platform.
    """

    def __init__(self, amplitude, mix=(1.0, 0.0), gain=(1.0, 1.0), leak=(0.0, 0.0), skew=None, noise=0.0):
        self.amplitude = amplitude
        self.mix = mix                   # (cos, sin) of the polarisation rotation
        self.gain = gain                 # Q gain of X and Y
        self.leak = leak                 # I into Q of X and Y, the sine of the phase error
        self.skew = skew                 # (rail, delay in samples from 0 to 1)
        self.noise = noise               # standard deviation in sample LSBs

    def rails(self, rng, symbols):
        cosine, sine = self.mix
        length = len(symbols[0])
        clean = [[0.0] * length for _ in range(model.RAILS)]
        for n in range(length):
            xi, xq, yi, yq = (symbol[n] for symbol in symbols)
            rotated = (
                cosine * xi - sine * yi,
                cosine * xq - sine * yq,
                sine * xi + cosine * yi,
                sine * xq + cosine * yq,
            )
            for polarisation in range(2):
                in_phase = rotated[2 * polarisation]
                quadrature = rotated[2 * polarisation + 1]
                clean[2 * polarisation][n] = in_phase
                clean[2 * polarisation + 1][n] = self.gain[polarisation] * (quadrature + self.leak[polarisation] * in_phase)

        if self.skew is not None:
            rail, delay = self.skew
            late = clean[rail]
            clean[rail] = [late[0]] + [(1.0 - delay) * late[n] + delay * late[n - 1] for n in range(1, length)]

        rails = []
        for rail in clean:
            samples = []
            for value in rail[GUARD:]:
                level = round(self.amplitude * value + self.noise * gaussian(rng))
                samples.append(min(max(level, -128), 127))
            rails.append(samples)
        return rails


def gaussian(rng):
    # Sum of twelve uniforms, so no libm call enters the samples.
    return sum(rng.random() for _ in range(12)) - 6.0


def preamble(rng):
    """Sign bits of four rails, with GUARD symbols ahead of the window."""
    return [[rng.getrandbits(1) for _ in range(model.WINDOW_SAMPLES + GUARD)] for _ in range(model.RAILS)]


def symbols_of(bits):
    return [[-1.0 if bit else 1.0 for bit in rail] for rail in bits]


def window_bits(bits):
    return [rail[GUARD:] for rail in bits]


def rms(rails):
    total = sum(sample * sample for rail in rails for sample in rail)
    return (total / (len(rails) * len(rails[0]))) ** 0.5


# CASES
class Case:
    def __init__(self, name, windows, bursts, diag_load, preamble_bits, stored):
        self.name = name
        self.windows = windows
        self.bursts = bursts
        self.diag_load = diag_load
        self.preamble_bits = preamble_bits
        self.stored = stored
        self.sums = [model.correlate(rails, preamble_bits) for rails in stored]
        self.rules = []                  # tie rules whose violation must show at the ports
        self.events = []                 # model events that must occur
        self.faults = []                 # register-file faults whose effect must show at the ports
        self.result = None
        self.counts = {}

    def run(self):
        model.reset_events()
        self.result = model.run(self.sums, self.windows, self.bursts, self.diag_load)
        self.counts = dict(model.events)
        return self.result

    def outcome(self):
        result = model.run(self.sums, self.windows, self.bursts, self.diag_load)
        return result.taps, result.failed_column, [solve.loaded for solve in result.solves]


# COVERAGE
def half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift > 0 else value << -shift


def scale_parity_bit_one(value, exponent, load=0):
    """Loader that breaks a tie by bit 1 of the shifted entry instead of bit 0."""
    shift = max(-exponent, 0)
    numerator = value << max(exponent, 0)
    integer = numerator >> shift
    remainder = numerator - (integer << shift)
    half = 1 << shift >> 1
    odd = ((integer >> 1) ^ load) & 1
    round_up = shift > 0 and (remainder > half or (remainder == half and odd))
    return model.saturate(integer + load + int(round_up), model.SOLVER_BITS)


# Each rule is swapped for one that breaks ties the other way. A case that
# lists a rule must give other taps or another outcome under the swap, so the
# testbench catches an implementation with the wrong tie rule.
WRONG_RULES = {
    "data product ties": ("round_data", lambda value: (value + (1 << 15) - 1) >> 16),
    "reciprocal product ties": ("round_reciprocal", lambda value: (value + (1 << 11) - 1) >> 12),
    "half-even ties": ("round_half_even", half_up),
    "loader tie parity": ("scale", scale_parity_bit_one),
}


class ScaledEntryFault(list):
    """Registers in which the scaling product written into one entry loses one bit.

    The row chain writes the entry first and the scaling by the reciprocal
    second, so only the second write is spoiled.
    """

    def __init__(self, registers, entry, bit):
        super().__init__(registers)
        self.entry = entry
        self.mask = ~(1 << bit)
        self.writes = 0

    def __setitem__(self, index, value):
        if index == self.entry:
            self.writes += 1
            if self.writes == 2:
                value = model.to_signed(model.to_unsigned(value, model.SOLVER_BITS) & self.mask, model.SOLVER_BITS)
        super().__setitem__(index, value)


# A case that lists a fault must give other taps or another outcome with it.
FAULTS = {
    "bit 1 of L[9][5]": (model.matrix_index(9, 5), 1),
}


def shows_fault(case, fault):
    entry, bit = FAULTS[fault]
    expected = case.outcome()
    right = model.factor

    def factor(registers):
        spoiled = ScaledEntryFault(registers, entry, bit)
        failed = right(spoiled)
        registers[:] = spoiled
        return failed

    model.factor = factor
    try:
        return case.outcome() != expected
    finally:
        model.factor = right


def shows_rule(case, rule):
    name, wrong = WRONG_RULES[rule]
    expected = case.outcome()
    right = getattr(model, name)
    setattr(model, name, wrong)
    try:
        return case.outcome() != expected
    finally:
        setattr(model, name, right)


def check_coverage(case):
    missing = [rule for rule in case.rules if not shows_rule(case, rule)]
    missing += [event for event in case.events if not case.counts.get(event)]
    missing += [fault for fault in case.faults if not shows_fault(case, fault)]
    if missing:
        raise SystemExit("case %s no longer covers: %s" % (case.name, ", ".join(missing)))


def channel_case(name, seed, channel, windows, bursts, diag_load, stored_windows):
    rng = random.Random(seed)
    bits = preamble(rng)
    symbols = symbols_of(bits)
    stored = [channel.rails(rng, symbols) for _ in range(stored_windows)]
    return Case(name, windows, bursts, diag_load, window_bits(bits), stored)


def zero_case(name, seed, diag_load):
    rng = random.Random(seed)
    bits = window_bits(preamble(rng))
    silent = [[0] * model.WINDOW_SAMPLES for _ in range(model.RAILS)]
    return Case(name, 1, 1, diag_load, bits, [silent])


def workload_channel():
    return Channel(43.0, mix=(0.96, 0.28), gain=(1.09, 0.93), leak=(0.12, -0.07), skew=(1, 0.375), noise=1.5)


def single_channel():
    return Channel(38.0, mix=(0.8, -0.6), gain=(0.9, 1.12), leak=(-0.1, 0.15), skew=(2, 1.0), noise=2.0)


def extreme_case(seed, diag_load, name="extreme"):
    """Full-scale samples with two nearly repeated rails.

    XQ repeats XI one sample late, moved 8 LSBs towards the XQ preamble
    wherever the sign allows. That small difference is the only estimate of
    the XQ preamble, so its solution runs far past 2.0 and saturates. YQ
    repeats YI one sample late exactly, so two pivots are left with the
    diagonal load alone and the reciprocal saturates.
    """
    rng = random.Random(seed)
    window = window_bits(preamble(rng))
    rails = []
    for rail in range(model.RAILS):
        samples = []
        for n in range(model.WINDOW_SAMPLES):
            level = -128 if window[rail][n] else 127
            if rng.random() < 0.03:
                level = rng.randrange(-128, 128)
            samples.append(level)
        rails.append(samples)

    xq = [rails[0][0]]
    for n in range(1, model.WINDOW_SAMPLES):
        level = rails[0][n - 1]
        if level == -128 and not window[1][n - 1]:
            level += 8
        elif level == 127 and window[1][n - 1]:
            level -= 8
        xq.append(level)
    rails[1] = xq
    rails[3] = [rails[2][0]] + rails[2][:-1]
    return Case(name, 1, 1, diag_load, window, [rails])


def saturate_case(seed, diag_load):
    """Rails near full scale, so 33 windows take many bank entries past 32 bits.

    XI at -128 and YI at 127 saturate their squares positive and their
    products negative. XQ is -128 with a rare 127, so XI times XQ stays just
    inside the bank, and YQ is a small QPSK rail that never saturates.
    """
    rng = random.Random(seed)
    bits = preamble(rng)
    window = window_bits(bits)
    xi = [-128] * model.WINDOW_SAMPLES
    xq = [127 if rng.random() < 1.0 / 64 else -128 for _ in range(model.WINDOW_SAMPLES)]
    yi = [127] * model.WINDOW_SAMPLES
    yq = [-24 if bit else 24 for bit in window[3]]
    return Case("saturate", 33, 33, diag_load, window, [[xi, xq, yi, yq]])


def quiet_case(seed, diag_load, name):
    """Rails of about 5 LSBs, so the largest diagonal sum lies in [2^16, 2^17).

    The loader then scales by 2^-1 and every odd matrix sum is a tie. The
    rail signs are drawn apart from the preamble, which keeps the taps small.
    XQ and YQ repeat XI and YI one sample late with a one-LSB change at about
    5% of samples, so the matrix is close to singular and a one-LSB change in
    a loaded entry moves many taps.
    """
    rng = random.Random(seed)
    window = window_bits(preamble(rng))
    rails = []
    for rail in range(model.RAILS):
        samples = []
        for n in range(model.WINDOW_SAMPLES):
            level = rng.choice((-5, 5))
            if rng.random() < 0.3:
                level += rng.choice((-1, 1))
            samples.append(level)
        rails.append(samples)

    for source, copy in ((0, 1), (2, 3)):
        late = [rails[source][0]] + rails[source][:-1]
        rails[copy] = [level + rng.choice((-1, 1)) if rng.random() < 0.05 else level for level in late]
    return Case(name, 1, 1, diag_load, window, [rails])


def build_tie_cases():
    # Held in a root of its own because the testbench names a case folder
    # after its test, and extreme_load is taken in tests/cases.
    quiet = quiet_case(7709, 245, "extreme_load")
    quiet.rules = ["loader tie parity", "half-even ties"]
    quiet.events = ["load_tie"]
    return [quiet]


def build_cases():
    # The diagonal loads were picked by sweeping each case for one under which
    # the listed tie rules reach the taps. check_coverage() holds them to it.
    workload = channel_case("workload", 1101, workload_channel(), 2, 2, 759, 2)
    workload.rules = ["reciprocal product ties", "half-even ties"]
    workload.events = ["negative_product", "reciprocal_tie_negative", "load_tie", "tap_tie"]

    single = channel_case("single", 2202, single_channel(), 1, 1, 1000, 1)
    single.rules = ["data product ties", "half-even ties"]
    single.events = ["data_tie_negative"]

    zero = zero_case("zero", 3303, 0)
    zero_load = zero_case("zero_load", 4404, 4096)

    extreme = extreme_case(5505, 19)
    extreme.rules = ["reciprocal product ties"]
    extreme.events = ["reciprocal_tie_negative", "rsqrt_saturate", "lane_saturate", "tap_saturate"]

    # The extreme window again under a larger load. Its taps still move with
    # bit 1 of a scaled factor entry, which no other case reaches.
    extreme_load = extreme_case(5505, 574, "extreme_load")
    extreme_load.faults = ["bit 1 of L[9][5]"]

    saturate = saturate_case(6606, 7768)
    saturate.rules = ["data product ties", "half-even ties"]
    saturate.events = ["bank_saturate_positive", "bank_saturate_negative"]

    return [workload, single, zero, zero_load, extreme, extreme_load, saturate]


# FILES
def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


def write_case(case, output):
    result = case.result
    folder = os.path.join(output, case.name)
    os.makedirs(folder, exist_ok=True)
    last = result.solves[-1] if result.solves else None
    exponent = last.exponent if last else 0
    outcome = 0 if last is None or last.loaded else 1
    params = [
        case.windows,
        case.bursts,
        case.diag_load,
        outcome,
        result.failed_column,
        model.to_unsigned(exponent, model.EXPONENT_BITS),
        len(result.solves),
        len(case.stored),
    ]
    files = {
        "params.hex": hex_lines(params, 8),
        "preamble.hex": hex_lines((model.preamble_word(case.preamble_bits, word) for word in range(model.BEATS)), 16),
        "beats.hex": hex_lines((model.beat_word(rails, beat) for rails in case.stored for beat in range(model.BEATS)), 128),
        "bank.hex": hex_lines(model.bank_words(result.last_bank), 16),
        "taps.hex": hex_lines((model.to_unsigned(value, model.TAP_BITS) for value in result.taps), 3),
        "corr.hex": hex_lines((model.to_unsigned(value, 32) for value in case.sums[0]), 8),
        "saturated.hex": hex_lines(result.saturated, 1),
    }
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


def summary(case):
    result = case.result
    last = result.solves[-1] if result.solves else None
    state = "no solve" if last is None else ("taps loaded" if last.loaded else "fails at column %d" % last.failed_column)
    taps = result.taps
    return "%-10s rms %5.1f  exponent %3d  %-18s taps %5d to %5d" % (
        case.name, rms(case.stored[0]), last.exponent if last else 0, state, min(taps), max(taps))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors under tests/cases, the loader tie cases under tests/cases/load_ties.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("--tie-output", default=None, help="folder of the loader tie cases (default OUTPUT/load_ties)")
    arguments = parser.parse_args()
    if arguments.tie_output is None:
        arguments.tie_output = os.path.join(arguments.output, "load_ties")

    for output, cases in ((arguments.output, build_cases()), (arguments.tie_output, build_tie_cases())):
        for case in cases:
            case.run()
            check_coverage(case)
            write_case(case, output)
            print(summary(case))
    return 0


if __name__ == "__main__":
    sys.exit(main())
