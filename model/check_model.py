#!/usr/bin/env python3
import argparse
import math
import os
import random
import subprocess
import sys
from pathlib import Path

# one blas thread, the host is shared and the vector work here is small
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import gen_cases
import iqc_model as model

SIZE = model.SIZE
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def as_complex(values):
    return np.array([complex(re, im) for re, im in values])


def random_block(rng, limit):
    return [(rng.randint(-limit, limit) << 4, rng.randint(-limit, limit) << 4) for _ in range(SIZE)]


# checks, each returns a list of failure lines

def check_fft():
    rng = random.Random(1)
    failures = []
    for schedule, limit in ((0x3FF, 1400), (0x3FE, 700), (0x3FC, 350)):
        block = random_block(rng, limit)
        result = as_complex(model.natural_order(model.fft(block, schedule)))
        expected = np.fft.fft(as_complex(block)) / 2 ** model.shifted_stages(schedule)
        error = np.max(np.maximum(np.abs(result.real - expected.real), np.abs(result.imag - expected.imag)))
        if error > 2.5:
            failures.append("forward fft, schedule {:03x}: error {:.2f} LSB".format(schedule, error))
    return failures


def check_inverse():
    rng = random.Random(2)
    failures = []

    spectrum = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(SIZE)]
    result = as_complex(model.natural_order(model.fft(spectrum, 0, inverse=True)))
    expected = np.fft.ifft(as_complex(spectrum))
    error = np.max(np.abs(result - expected))
    if error > 3:
        failures.append("inverse fft against numpy: error {:.2f} LSB".format(error))

    # unscaled forward then inverse
    block = random_block(rng, 12)
    spectrum = model.natural_order(model.fft(block, 0))
    result = as_complex(model.natural_order(model.fft(spectrum, 0, inverse=True)))
    error = np.max(np.abs(result - as_complex(block)))
    if error > 3:
        failures.append("forward then inverse: error {:.2f} LSB".format(error))
    return failures


def check_recip():
    failures = []
    worst = 0.0
    for x in range(1, 1 << 17):
        mantissa, exponent = model.recip((x, 0))
        if not (65536 <= mantissa <= 131071 and 17 <= exponent <= 33):
            failures.append("recip({}) = {}, {} out of range".format(x, mantissa, exponent))
            break
        worst = max(worst, abs(mantissa * x - 2.0 ** exponent) / 2.0 ** exponent)
    if worst >= 2.0 ** -16:
        failures.append("recip relative error {:.3g} is not below 2**-16".format(worst))
    for x in (0, -1, -131072):
        if model.recip((x, 0)) != (0, 0):
            failures.append("recip({}) is not zero".format(x))
    return failures


def check_twiddle_ties(scale=32768):
    failures = []
    for exponent in range(SIZE // 2):
        angle = 2 * math.pi * exponent / SIZE
        for name, value in (("cos", scale * math.cos(angle)), ("sin", scale * math.sin(angle))):
            distance = abs(value - math.floor(value) - 0.5)
            if distance <= 0.001:
                failures.append("{}[{}] = {:.4f} is within 0.001 of a tie".format(name, exponent, value))
    return failures


def check_solve():
    rng = random.Random(3)
    folds = 16
    stat_shift = 11
    frequency = np.arange(SIZE)
    h = 0.7 * np.exp(0.3j) * (1 + 0.05 * np.exp(-2j * np.pi * frequency / SIZE))
    g = 0.03 * np.exp(-1.1j) * (1 + 0.2 * np.exp(-4j * np.pi * frequency / SIZE))
    expected = -g / h

    stats = [None] * model.PAIRS
    for fold in range(folds):
        x = np.array([complex(rng.gauss(0, 1414), rng.gauss(0, 1414)) for _ in range(SIZE)])
        y = h * x + g * np.conj(np.roll(x[::-1], 1))
        ref_bins = [(int(round(v.real)), int(round(v.imag))) for v in x]
        fb_bins = [(int(round(v.real)), int(round(v.imag))) for v in y]
        model.accumulate(stats, ref_bins, fb_bins, stat_shift, fold == 0)
    correction, dc, ill_pairs, traces, lo = model.solve(stats, folds, stat_shift, 10)

    bins = [k for k in range(1, SIZE) if k != SIZE // 2]
    error = np.array([abs(complex(*correction[k]) / 32768 - expected[k]) for k in bins])
    failures = []
    if ill_pairs:
        failures.append("solve: {} ill pairs on well conditioned data".format(ill_pairs))
    if np.max(error) > 0.002 or np.median(error) > 0.0004:
        failures.append("solve: error against -G/H median {:.5f} max {:.5f}".format(np.median(error), np.max(error)))

    # one fold must leave every pair ill at any level and shift
    for level in (200, 1414):
        x = [complex(rng.gauss(0, level), rng.gauss(0, level)) for _ in range(SIZE)]
        y = [h[k] * x[k] + g[k] * np.conj(x[-k]) for k in range(SIZE)]
        ref_bins = [(int(round(v.real)), int(round(v.imag))) for v in x]
        fb_bins = [(int(round(v.real)), int(round(v.imag))) for v in y]
        for shift in (8, 11, 14):
            single = [None] * model.PAIRS
            model.accumulate(single, ref_bins, fb_bins, shift, True)
            solved = model.PAIRS - 1 - model.solve(single, 1, shift, 10)[2]
            if solved:
                failures.append("solve: one fold at level {} shift {} solves {} pairs".format(level, shift, solved))
    return failures


def conditioning_blocks(rng, folds, level, ratios, identical):
    # Gaussian bins, the mirror of pair p lowered by ratios[p % len(ratios)] dB; with
    # identical set, every fold takes the first block
    blocks = []
    for fold in range(folds):
        if identical and blocks:
            blocks.append(blocks[0])
            continue
        x = np.zeros(SIZE, complex)
        for pair in range(1, model.PAIRS):
            x[pair] = complex(rng.gauss(0, level), rng.gauss(0, level))
            x[SIZE - pair] = complex(rng.gauss(0, level), rng.gauss(0, level)) * 10 ** (-ratios[pair % len(ratios)] / 20)
        blocks.append(x)
    return blocks


def conditioning_traces(blocks, shift):
    stats = [None] * model.PAIRS
    for fold, x in enumerate(blocks):
        y = 0.7 * x + 0.03 * np.conj(np.roll(x[::-1], 1))
        ref_bins = [(int(round(v.real)), int(round(v.imag))) for v in x]
        fb_bins = [(int(round(v.real)), int(round(v.imag))) for v in y]
        model.accumulate(stats, ref_bins, fb_bins, shift, fold == 0)
    return model.solve(stats, len(blocks), shift, 10)[3][1:]


def check_conditioning():
    rng = random.Random(4)
    failures = []

    # one block repeated over every fold: each pair's system is singular, so every pair
    # must be ill-conditioned whatever its level, the ratio of its bins and the shift
    ratios = [0, 6, 12, 20, 26, 30, 33, 36, 40, 45, 50]
    for folds in (1, 2, 4, 16):
        for level, shift in ((4000, 11), (4000, 14), (300, 4)):
            traces = conditioning_traces(conditioning_blocks(rng, folds, level, ratios, True), shift)
            solved = [pair + 1 for pair, trace in enumerate(traces) if not trace["ill"]]
            if solved:
                failures.append("repeated block, N = {}, level {}, shift {}: {} pairs solved, first {}".format(
                    folds, level, shift, len(solved), solved[:4]))

    # the bench's singular cases
    for name, builder, seed, delay, folds, fft_shift, stat_shift in gen_cases.CASES:
        if name.startswith("singular"):
            streams, _ = builder(seed, delay, folds)
            result = model.run((delay, folds - 1, fft_shift, stat_shift), streams)
            if result["ill_pairs"] != 511 or any(tap != (0, 0) for tap in result["taps"][:16]):
                failures.append("case {}: {} ill pairs, taps {}".format(name, result["ill_pairs"], result["taps"][:4]))

    # Independent blocks: the residue test alone makes no pair ill whose sums A and B lie
    # within 20 dB of each other, at two levels 40 dB apart with the statistics shift
    # moved by 13. Pairs that the other two tests make ill are left to them.
    ratios = [0, 10, 20]
    for folds in (4, 16):
        blocks = conditioning_blocks(rng, folds, 4000, ratios, False)
        for scale, shift in ((1.0, 13), (0.01, 0)):
            traces = conditioning_traces([x * scale for x in blocks], shift)
            counted = 0
            for pair, trace in enumerate(traces):
                a, b = trace["scaled"][0][0], trace["scaled"][1][0]
                if min(a, b) * 100 < max(a, b) or trace["f"][0] >= 0 or trace["floor"][0] >= 0:
                    continue
                counted += 1
                if trace["ill"]:
                    failures.append("independent blocks, N = {}, scale {}, shift {}: pair {} ill by the residue test".format(
                        folds, scale, shift, pair + 1))
            if counted < 400:
                failures.append("independent blocks, N = {}, scale {}: only {} pairs within 20 dB".format(
                    folds, scale, counted))
    return failures


def offset_streams(rng, folds, offset):
    streams = []
    for fold in range(folds):
        ref = [(rng.randint(-500, 500), rng.randint(-500, 500)) for _ in range(SIZE)]
        fb = []
        for index in range(SIZE // 2):
            swing = (rng.randint(-300, 300), rng.randint(-300, 300))
            fb.append((offset[0] + swing[0], offset[1] + swing[1]))
            fb.append((offset[0] - swing[0], offset[1] - swing[1]))
        streams.append((ref, fb))
    return streams


def check_dc():
    offset = (20, -13)
    expected = (-16 * offset[0], -16 * offset[1])
    stat_shift = 13
    failures = []
    estimates = {}
    for folds in (16, 32):
        streams = offset_streams(random.Random(folds), folds, offset)
        for schedule in (0x3FF, 0x3FE):
            result = model.run((0, folds - 1, schedule, stat_shift), streams)
            estimates[(folds, schedule)] = result["taps"][16]
    for key, dc in estimates.items():
        if max(abs(dc[0] - expected[0]), abs(dc[1] - expected[1])) > 2:
            failures.append("dc for N={} schedule {:03x} is {}, expected {}".format(key[0], key[1], dc, expected))
    values = list(estimates.values())
    spread = max(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a in values for b in values)
    if spread > 2:
        failures.append("dc estimates differ by {} LSB: {}".format(spread, values))
    return failures


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def read_samples(path):
    return [(model.to_signed(word >> 12, 12), model.to_signed(word, 12)) for word in read_hex(path)]


def check_cases(corrupt=False):
    failures = []
    directories = sorted(path.parent for path in CASES_DIR.glob("*/settings.hex"))
    if not directories:
        return ["no case files in {}".format(CASES_DIR)]
    stream_names = [name for name, *_ in gen_cases.STREAM_CASES]
    for directory in directories:
        delay, count, fft_shift, stat_shift = read_hex(directory / "settings.hex")
        folds = count + 1

        # the workload cases play one continuous stream, kept with the first of them
        stream_case = directory.name in stream_names
        source = CASES_DIR / stream_names[0] if stream_case else directory
        ref = read_samples(source / "ref.hex")
        fb = read_samples(source / "fb.hex")
        if corrupt:
            fb[delay] = (fb[delay][0] ^ 1, fb[delay][1])

        if stream_case:
            if len(ref) != gen_cases.STREAM_LENGTH or len(fb) != len(ref):
                failures.append("{}: stream lengths differ from {}".format(directory.name, gen_cases.STREAM_LENGTH))
                continue
            streams = model.stream_folds(ref, fb, delay, folds, gen_cases.STREAM_SPACING)
        else:
            if len(ref) != folds * SIZE or len(fb) != folds * (SIZE + delay):
                failures.append("{}: stream lengths do not match the settings".format(directory.name))
                continue
            streams = [(ref[fold * SIZE:(fold + 1) * SIZE],
                        fb[fold * (SIZE + delay):(fold + 1) * (SIZE + delay)]) for fold in range(folds)]
        result = model.run((delay, count, fft_shift, stat_shift), streams)
        if model.tap_registers(result) + [result["ill_pairs"]] != read_hex(directory / "expect.hex"):
            failures.append("{}: expect.hex differs from the model".format(directory.name))
    return failures


CHECKS = [
    ("fft", check_fft),
    ("inverse", check_inverse),
    ("recip", check_recip),
    ("twiddle_ties", check_twiddle_ties),
    ("solve", check_solve),
    ("conditioning", check_conditioning),
    ("dc", check_dc),
    ("cases", check_cases),
]


# deliberate faults, each must make the listed checks fail

def break_twiddle():
    table = list(model.TWIDDLES)
    cosine, sine = table[37]
    table[37] = (cosine, -sine)
    model.TWIDDLES = table


def break_recip():
    exact = model.recip

    def recip(operand):
        mantissa, exponent = exact(operand)
        return (mantissa - 8 if mantissa else 0, exponent)
    model.recip = recip


def replace_check(name, function):
    CHECKS[[entry[0] for entry in CHECKS].index(name)] = (name, function)


def break_ties():
    replace_check("twiddle_ties", lambda: check_twiddle_ties(scale=32768.5))


def break_cases():
    replace_check("cases", lambda: check_cases(corrupt=True))


def break_mulc():
    model.mulc = model.mul


def break_residue():
    # the solve without the residue bound, as if N were 0
    exact = model.solve_pair
    model.solve_pair = lambda sums, folds: exact(sums, 0)


def break_dc():
    def lo_shift(exponent, stat_shift, stages_shifted):
        return model.clamp(exponent + 25 - stat_shift - 10, 0, 63)
    model.lo_shift = lo_shift


FAULTS = {
    "twiddle": (break_twiddle, {"fft", "inverse"}),
    "recip": (break_recip, {"recip"}),
    "ties": (break_ties, {"twiddle_ties"}),
    "mulc": (break_mulc, {"solve"}),
    "dc": (break_dc, {"dc"}),
    "residue": (break_residue, {"conditioning"}),
    "cases": (break_cases, {"cases"}),
}


def run_checks(selected=None):
    failed = set()
    for name, check in CHECKS:
        if selected and name not in selected:
            continue
        failures = check()
        print("{:14s} {}".format(name, "FAIL" if failures else "pass"))
        for line in failures[:5]:
            print("    " + line)
        if failures:
            failed.add(name)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(FAULTS), help="inject one deliberate fault")
    parser.add_argument("--faults", action="store_true",
                        help="run every fault in its own process and require the expected checks to fail")
    arguments = parser.parse_args()

    if arguments.faults:
        missed = []
        for fault in sorted(FAULTS):
            print("== fault {}".format(fault))
            output = subprocess.run([sys.executable, __file__, "--fault", fault],
                                    capture_output=True, text=True, timeout=300)
            print(output.stdout, end="")
            failed = {line.split()[0] for line in output.stdout.splitlines() if line.endswith("FAIL")}
            if output.returncode == 0 or not FAULTS[fault][1] <= failed:
                missed.append(fault)
        checked = set().union(*(expected for _, expected in FAULTS.values()))
        unguarded = {name for name, _ in CHECKS} - checked
        if missed or unguarded:
            print("faults not caught: {} checks without a fault: {}".format(missed, sorted(unguarded)))
            return 1
        print("every fault was caught")
        return 0

    selected = None
    if arguments.fault:
        inject, selected = FAULTS[arguments.fault]
        inject()
    failed = run_checks(selected)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
