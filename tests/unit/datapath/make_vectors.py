#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import fogbow_model as model  # noqa: E402
import gen_cases  # noqa: E402

# FRAMES
# Frame 2 is cut short by frame 3, frame 4 is discarded by clearing enable and
# frame 5 arrives during a sweep and is dropped.
FRAMES = 6
WINDOW_FRAMES = (0, 1, 3)
SATURATE_WINDOWS = 33


def random_rails(rng, full_scale):
    rails = []
    for _ in range(model.RAILS):
        if full_scale:
            rails.append([rng.choice((-128, 127, rng.randrange(-128, 128))) for _ in range(model.WINDOW_SAMPLES)])
        else:
            rails.append([rng.randrange(-128, 128) for _ in range(model.WINDOW_SAMPLES)])
    return rails


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def beat_lines(frames):
    return [model.beat_word(rails, beat) for rails in frames for beat in range(model.BEATS)]


def preamble_lines(bits):
    return [model.preamble_word(bits, word) for word in range(model.BEATS)]


def sum_lines(sums):
    return [model.to_unsigned(value, model.BANK_BITS) for value in sums]


def main():
    parser = argparse.ArgumentParser(description="Write the vectors of the datapath testbench.")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    rng = random.Random(arguments.seed)

    # MIXED RUN
    bits = [[rng.getrandbits(1) for _ in range(model.WINDOW_SAMPLES)] for _ in range(model.RAILS)]
    frames = [random_rails(rng, full_scale=(index == 1)) for index in range(FRAMES)]
    sums = [model.correlate(frames[index], bits) for index in WINDOW_FRAMES]
    bank_zero = model.accumulate(model.accumulate(None, sums[0]), sums[1])
    bank_one = model.accumulate(None, sums[2])

    write_lines(os.path.join(arguments.output, "preamble.hex"), preamble_lines(bits), 16)
    write_lines(os.path.join(arguments.output, "frames.hex"), beat_lines(frames), 128)
    write_lines(os.path.join(arguments.output, "corr.hex"), [value for window in sums for value in sum_lines(window)], 8)
    write_lines(os.path.join(arguments.output, "bank0.hex"), model.bank_words(bank_zero), 16)
    write_lines(os.path.join(arguments.output, "bank1.hex"), model.bank_words(bank_one), 16)

    # SATURATING RUN
    case = gen_cases.saturate_case(6606, 0)
    window_sums = model.correlate(case.stored[0], case.preamble_bits)
    bank = None
    for _ in range(SATURATE_WINDOWS):
        bank = model.accumulate(bank, window_sums)
    saturated = sum(1 for value, total in zip(bank, window_sums) if abs(value) < abs(total) * SATURATE_WINDOWS)

    write_lines(os.path.join(arguments.output, "saturate_preamble.hex"), preamble_lines(case.preamble_bits), 16)
    write_lines(os.path.join(arguments.output, "saturate_frames.hex"), beat_lines(case.stored), 128)
    write_lines(os.path.join(arguments.output, "saturate_corr.hex"), sum_lines(window_sums), 8)
    write_lines(os.path.join(arguments.output, "saturate_bank.hex"), model.bank_words(bank), 16)
    print("vectors in %s, %d saturated bank entries" % (arguments.output, saturated))
    return 0


if __name__ == "__main__":
    sys.exit(main())
