import collections
import math
from operator import mul

# SIZES AND FORMATS
RAILS = 4
BEATS = 256
SAMPLES_PER_BEAT = 16
WINDOW_SAMPLES = BEATS * SAMPLES_PER_BEAT
FIRST_INDEX = 2
TAPS_PER_RAIL = 12
MATRIX_ENTRIES = 78
CORRELATIONS = MATRIX_ENTRIES + RAILS * TAPS_PER_RAIL
BANK_WORDS = CORRELATIONS // 2
LANES = 12
PREAMBLE_SYMBOL = 32

LANE_SUM_BITS = 27
BANK_BITS = 32
SOLVER_BITS = 18
DATA_FRACTION = 16
RECIPROCAL_FRACTION = 12
TAP_BITS = 12
TAP_FRACTION = 10
DIAG_LOAD_BITS = 16
EXPONENT_BITS = 5

ONE = 1 << DATA_FRACTION
RECIPROCAL_LIMIT = (1 << (SOLVER_BITS - 1)) - 1
RHS_BASE = MATRIX_ENTRIES

# Counts of ties and saturations met since the last reset_events(). The
# generator uses them to pick vectors that tell a wrong rounding rule apart.
events = collections.Counter()


def reset_events():
    events.clear()


# INTEGER FORMATS
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_half_even(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def is_tie(value, shift):
    return shift > 0 and value & ((1 << shift) - 1) == 1 << (shift - 1)


def matrix_index(row, column):
    return row * (row + 1) // 2 + column


def cross_index(rail, column):
    return MATRIX_ENTRIES + TAPS_PER_RAIL * rail + column


def diagonal_index(row):
    return matrix_index(row, row)


# CORRELATIONS
def regressors(rails):
    window = []
    for entry in range(TAPS_PER_RAIL):
        rail = rails[entry // 3]
        delay = entry % 3
        window.append(rail[FIRST_INDEX - delay:WINDOW_SAMPLES - delay])
    return window


def desired(preamble_bits):
    symbols = []
    for bits in preamble_bits:
        rail = [-PREAMBLE_SYMBOL if bit else PREAMBLE_SYMBOL for bit in bits]
        symbols.append(rail[FIRST_INDEX - 1:WINDOW_SAMPLES - 1])
    return symbols


def correlate(rails, preamble_bits):
    """Return the 126 window sums of four sample rails against the preamble sign bits."""
    for rail in list(rails) + list(preamble_bits):
        if len(rail) != WINDOW_SAMPLES:
            raise ValueError("a rail must hold %d samples" % WINDOW_SAMPLES)
    u = regressors(rails)
    d = desired(preamble_bits)
    sums = []
    for row in range(TAPS_PER_RAIL):
        for column in range(row + 1):
            sums.append(sum(map(mul, u[row], u[column])))
    for rail in range(RAILS):
        for column in range(TAPS_PER_RAIL):
            sums.append(sum(map(mul, d[rail], u[column])))
    for value in sums:
        if saturate(value, LANE_SUM_BITS) != value:
            raise ArithmeticError("lane sum %d overflows %d bits" % (value, LANE_SUM_BITS))
    return sums


# ACCUMULATOR BANK
def accumulate(bank, sums):
    """Add one window into a bank. A bank of None is a fresh one, which the window writes."""
    if bank is None:
        return list(sums)
    result = []
    for entry, value in zip(bank, sums):
        total = entry + value
        if total > saturate(total, BANK_BITS):
            events["bank_saturate_positive"] += 1
        if total < saturate(total, BANK_BITS):
            events["bank_saturate_negative"] += 1
        result.append(saturate(total, BANK_BITS))
    return result


def result_sets():
    """Return (base, count) of each result set in the order the sweeps deliver them."""
    sets = [(base, LANES) for base in range(0, CORRELATIONS - LANES + 1, LANES)]
    leftover = CORRELATIONS % LANES
    if leftover:
        sets.append((CORRELATIONS - leftover, leftover))
    return sets


def clamped_sets(bank, sums):
    """Count the result sets of a window whose add into the bank clamps a correlation. A fresh bank never clamps."""
    if bank is None:
        return 0
    clamped = [saturate(entry + value, BANK_BITS) != entry + value for entry, value in zip(bank, sums)]
    return sum(any(clamped[base:base + count]) for base, count in result_sets())


def bank_words(bank):
    words = []
    for word in range(BANK_WORDS):
        low = to_unsigned(bank[2 * word], BANK_BITS)
        high = to_unsigned(bank[2 * word + 1], BANK_BITS)
        words.append(high << BANK_BITS | low)
    return words


# LOADER
def scaling_exponent(bank):
    largest = max(bank[diagonal_index(row)] for row in range(TAPS_PER_RAIL))
    top = largest.bit_length() - 1 if largest > 1 else 0
    return DATA_FRACTION - 1 - top


def scale(value, exponent, load=0):
    shift = max(-exponent, 0)
    numerator = (value << max(exponent, 0)) + (load << shift)
    if is_tie(numerator, shift):
        events["load_tie"] += 1
    rounded = round_half_even(numerator, shift)
    if saturate(rounded, SOLVER_BITS) != rounded:
        events["load_saturate"] += 1
    return saturate(rounded, SOLVER_BITS)


def load_matrix(bank, exponent, diag_load):
    matrix = []
    for row in range(TAPS_PER_RAIL):
        for column in range(row + 1):
            load = diag_load if column == row else 0
            matrix.append(scale(bank[matrix_index(row, column)], exponent, load))
    return matrix


def load_rhs(bank, exponent, rail):
    return [scale(bank[cross_index(rail, column)], exponent) for column in range(TAPS_PER_RAIL)]


# MULTIPLY-SUBTRACT LANE
def round_data(product):
    if product & 0xFFFF == 0x8000:
        events["data_tie"] += 1
        if product < 0:
            events["data_tie_negative"] += 1
    return (product + (1 << 15)) >> 16


def round_reciprocal(product):
    if product & 0xFFF == 0x800:
        events["reciprocal_tie"] += 1
        if product < 0:
            events["reciprocal_tie_negative"] += 1
    return (product + (1 << 11)) >> 12


def lane_result(value):
    if saturate(value, SOLVER_BITS) != value:
        events["lane_saturate"] += 1
    return saturate(value, SOLVER_BITS)


def product(a, b, reciprocal=False):
    if a * b < 0:
        events["negative_product"] += 1
    if reciprocal:
        return round_reciprocal(a * b)
    return round_data(a * b)


def prod(a, b, reciprocal=False):
    return lane_result(product(a, b, reciprocal))


def msub(c, a, b, reciprocal=False):
    return lane_result(c - product(a, b, reciprocal))


# RECIPROCAL SQUARE ROOT
def rsqrt(pivot):
    root = math.isqrt(pivot << 14)
    value = (1 << 27) // root
    if value > RECIPROCAL_LIMIT:
        events["rsqrt_saturate"] += 1
        return RECIPROCAL_LIMIT
    return value


# TAP CONVERSION
def tap(solution):
    shift = DATA_FRACTION - TAP_FRACTION
    if is_tie(solution, shift):
        events["tap_tie"] += 1
    rounded = round_half_even(solution, shift)
    if saturate(rounded, TAP_BITS) != rounded:
        events["tap_saturate"] += 1
    return saturate(rounded, TAP_BITS)


# SOLVER
class SolveResult:
    def __init__(self, exponent):
        self.exponent = exponent
        self.failed_column = None
        self.registers = None
        self.solutions = []
        self.taps = None

    @property
    def loaded(self):
        return self.failed_column is None


def factor(registers):
    """Factor the matrix in registers 0 to 77 in place. Return the failed column or None."""
    for j in range(TAPS_PER_RAIL):
        pivot = prod(registers[diagonal_index(j)], ONE)
        for k in range(j):
            pivot = msub(pivot, registers[matrix_index(j, k)], registers[matrix_index(j, k)])
        if pivot <= 0:
            return j
        registers[diagonal_index(j)] = rsqrt(pivot)

        for i in range(j + 1, TAPS_PER_RAIL):
            partial = prod(registers[matrix_index(i, j)], ONE)
            for k in range(j):
                partial = msub(partial, registers[matrix_index(i, k)], registers[matrix_index(j, k)])
            registers[matrix_index(i, j)] = partial

        for i in range(j + 1, TAPS_PER_RAIL):
            registers[matrix_index(i, j)] = prod(registers[matrix_index(i, j)], registers[diagonal_index(j)], True)
    return None


def forward_solve(registers):
    for i in range(TAPS_PER_RAIL):
        value = prod(registers[RHS_BASE + i], ONE)
        for k in range(i):
            value = msub(value, registers[matrix_index(i, k)], registers[RHS_BASE + k])
        registers[RHS_BASE + i] = prod(value, registers[diagonal_index(i)], True)


def back_solve(registers):
    for i in reversed(range(TAPS_PER_RAIL)):
        value = prod(registers[RHS_BASE + i], ONE)
        for k in reversed(range(i + 1, TAPS_PER_RAIL)):
            value = msub(value, registers[matrix_index(k, i)], registers[RHS_BASE + k])
        registers[RHS_BASE + i] = prod(value, registers[diagonal_index(i)], True)


def solve(bank, diag_load):
    """Run one solve of a full bank. On failure the taps are None."""
    if not 0 <= diag_load < 1 << DIAG_LOAD_BITS:
        raise ValueError("diagonal load out of range")
    exponent = scaling_exponent(bank)
    result = SolveResult(exponent)
    registers = load_matrix(bank, exponent, diag_load) + [0] * TAPS_PER_RAIL
    result.registers = registers

    result.failed_column = factor(registers)
    if result.failed_column is not None:
        return result

    taps = []
    for rail in range(RAILS):
        registers[RHS_BASE:] = load_rhs(bank, exponent, rail)
        forward_solve(registers)
        back_solve(registers)
        solution = registers[RHS_BASE:]
        result.solutions.append(solution)
        taps.extend(tap(value) for value in solution)
    result.taps = taps
    return result


# FLOATING-POINT REFERENCE
def float_solve(bank, diag_load):
    """Solve the same scaled system in floating point. Return four solution lists or None."""
    exponent = scaling_exponent(bank)
    size = TAPS_PER_RAIL
    matrix = [[0.0] * size for _ in range(size)]
    for row in range(size):
        for column in range(row + 1):
            value = math.ldexp(bank[matrix_index(row, column)], exponent)
            if row == column:
                value += math.ldexp(diag_load, -DATA_FRACTION)
            matrix[row][column] = value
            matrix[column][row] = value

    lower = [[0.0] * size for _ in range(size)]
    for j in range(size):
        pivot = matrix[j][j] - sum(lower[j][k] ** 2 for k in range(j))
        if pivot <= 0.0:
            return None
        lower[j][j] = math.sqrt(pivot)
        for i in range(j + 1, size):
            partial = matrix[i][j] - sum(lower[i][k] * lower[j][k] for k in range(j))
            lower[i][j] = partial / lower[j][j]

    solutions = []
    for rail in range(RAILS):
        rhs = [math.ldexp(bank[cross_index(rail, column)], exponent) for column in range(size)]
        middle = [0.0] * size
        for i in range(size):
            middle[i] = (rhs[i] - sum(lower[i][k] * middle[k] for k in range(i))) / lower[i][i]
        solution = [0.0] * size
        for i in reversed(range(size)):
            solution[i] = (middle[i] - sum(lower[k][i] * solution[k] for k in range(i + 1, size))) / lower[i][i]
        solutions.append(solution)
    return solutions


# FIR WITH THE LOADED TAPS
def apply_taps(taps, rails):
    """Return the four output rails of the 4x4 FIR for n = 2 to 4095, in preamble units."""
    u = regressors(rails)
    outputs = []
    for rail in range(RAILS):
        weights = taps[TAPS_PER_RAIL * rail:TAPS_PER_RAIL * (rail + 1)]
        output = [0] * (WINDOW_SAMPLES - FIRST_INDEX)
        for weight, entry in zip(weights, u):
            if weight:
                output = [total + weight * sample for total, sample in zip(output, entry)]
        outputs.append([math.ldexp(total, -TAP_FRACTION) for total in output])
    return outputs


# RUN OF SEVERAL WINDOWS
class RunResult:
    def __init__(self):
        self.solves = []
        self.last_bank = None
        self.saturated = []              # clamping result sets of each window sent
        self.taps = [0] * (RAILS * TAPS_PER_RAIL)
        self.failed_column = 0


def run(window_sums, windows, bursts, diag_load):
    """Send windows in turn, window k being window_sums[k mod len], from a reset engine."""
    per_bank = max(bursts, 1)
    result = RunResult()
    bank = None
    count = 0
    for window in range(windows):
        sums = window_sums[window % len(window_sums)]
        result.saturated.append(clamped_sets(bank, sums))
        bank = accumulate(bank, sums)
        count += 1
        if count < per_bank:
            continue
        solved = solve(bank, diag_load)
        result.solves.append(solved)
        result.last_bank = bank
        if solved.loaded:
            result.taps = solved.taps
        else:
            result.failed_column = solved.failed_column
        bank = None
        count = 0
    if result.last_bank is None:
        result.last_bank = bank if bank is not None else [0] * CORRELATIONS
    return result


# WINDOW PACKING
def beat_word(rails, beat):
    word = 0
    for rail in reversed(range(RAILS)):
        for sample in reversed(range(SAMPLES_PER_BEAT)):
            word = word << 8 | to_unsigned(rails[rail][beat * SAMPLES_PER_BEAT + sample], 8)
    return word


def preamble_word(preamble_bits, word):
    value = 0
    for rail in range(RAILS):
        for sample in range(SAMPLES_PER_BEAT):
            value |= (preamble_bits[rail][word * SAMPLES_PER_BEAT + sample] & 1) << (SAMPLES_PER_BEAT * rail + sample)
    return value


def unpack_beats(words):
    rails = [[] for _ in range(RAILS)]
    for word in words:
        for rail in range(RAILS):
            for sample in range(SAMPLES_PER_BEAT):
                shift = 8 * (SAMPLES_PER_BEAT * rail + sample)
                rails[rail].append(to_signed(word >> shift, 8))
    return rails


def unpack_preamble(words):
    bits = [[] for _ in range(RAILS)]
    for word in words:
        for rail in range(RAILS):
            for sample in range(SAMPLES_PER_BEAT):
                bits[rail].append(word >> (SAMPLES_PER_BEAT * rail + sample) & 1)
    return bits
