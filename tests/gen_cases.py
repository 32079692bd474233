#!/usr/bin/env python3
# Whimbrel-FCC test cases

import argparse
import math
import os
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Limit BLAS threads before numpy loads, since the products are small
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(REPOSITORY / "model"))
import wfcc_model as model  # noqa: E402

CASES = REPOSITORY / "tests" / "cases"
POINTS = model.IFFT_POINTS
LOG2 = model.IFFT_LOG2
INFO_WORDS = 32
UNIT = 16384


class CheckFailed(Exception):
    pass


def check(condition, message):
    if not condition:
        raise CheckFailed(message)


# Stimulus

class Signal:
    def __init__(self):
        self.tones = []

    def tone(self, frequency, amplitude, phase=0.0):
        self.tones.append((frequency, amplitude, phase))
        return self

    # Approximate band-limited noise by many tones at random frequencies, so
    # that the signal, and any delay of it, is known exactly between samples.
    def noise(self, low, high, rms, generator, per_bin=2):
        count = max(8, int(per_bin * (high - low)))
        frequencies = generator.uniform(low, high, count)
        phases = generator.uniform(0, 2 * math.pi, count)
        for frequency, phase in zip(frequencies, phases):
            self.tones.append((frequency, rms / math.sqrt(count), phase))
        return self

    def at(self, times):
        times = np.asarray(times, dtype=float)
        total = np.zeros(times.shape, dtype=complex)
        for frequency, amplitude, phase in self.tones:
            total += amplitude * np.exp(1j * (2 * math.pi * frequency * times / model.FFT_POINTS + phase))
        return total


def no_delay(times):
    return np.zeros_like(times, dtype=float)


def constant_delay(samples):
    return lambda times: np.full_like(times, samples, dtype=float)


def drifting_delay(offset, rate):
    return lambda times: offset + rate * times


def sample_count(blocks):
    return model.HOP * (blocks + 1)


def quantize(values):
    real = np.clip(np.round(values.real), -2048, 2047).astype(int)
    imag = np.clip(np.round(values.imag), -2048, 2047).astype(int)
    clipped = int(np.sum(np.abs(values.real) > 2047.5) + np.sum(np.abs(values.imag) > 2047.5))
    return list(zip(real.tolist(), imag.tolist())), clipped


def adc_from_signal(signal, blocks, delay):
    times = np.arange(sample_count(blocks), dtype=float)
    adc, clipped = quantize(signal.at(times - delay(times)))
    check(clipped == 0, f"{clipped} ADC components clipped")
    return adc


# Configuration

def unit_weights(size):
    return [UNIT] * size


def raised_cosine_edges(size, edge=6, gain=1.0):
    weights = []
    for j in range(size):
        distance = min(j, size - 1 - j)
        scale = 0.5 * (1 - math.cos(math.pi * (distance + 1) / (edge + 1))) if distance < edge else 1.0
        weights.append(model.rnd(UNIT * gain * scale))
    return weights


def tilted_weights(size, low, high):
    return [model.rnd(UNIT * (low + (high - low) * j / (size - 1))) for j in range(size)]


def weight_writes(carrier, weights, first=0):
    return [(model.WEIGHT_BASE + 4 * (model.WEIGHTS_PER_CARRIER * carrier + j), weights[j] & 0xFFFF)
            for j in range(first, len(weights))]


def configuration(carriers, weights, loop_enable=0, pilot=0, kp=0, ki=0, slope_set=0, size_fields=None):
    writes = [(model.CTRL, loop_enable),
              (model.PILOT, pilot),
              (model.GAIN, model.gain_word(kp, ki)),
              (model.SLOPE_SET, slope_set & 0xFFFFFF)]
    size_fields = size_fields or {}
    for number, (enable, size_log2, start) in enumerate(carriers):
        written = size_fields.get(number, size_log2)
        writes.append((model.CARRIER_BASE + 4 * number, model.carrier_word(enable, written, start)))
    for number, values in weights.items():
        writes += weight_writes(number, values)
    writes.append((model.COMMAND, 1))
    return writes


# Floating-point reference

def carrier_taps(start, weights):
    response = np.zeros(model.FFT_POINTS)
    for j, weight in enumerate(weights):
        response[(start + j) % model.FFT_POINTS] = weight / UNIT
    lags = np.arange(-model.FFT_POINTS // 2, model.FFT_POINTS // 2)
    return lags, np.fft.ifft(response)[lags % model.FFT_POINTS]


# Filter the signal with the carrier's zero-phase response by direct linear
# convolution, then shift the carrier to 0 and take every (256/M)th sample.
# Output word n is centred on input sample offset + n * 256/M.
def reference(signal, delay, start, weights, blocks, offset=64):
    size = len(weights)
    lags, taps = carrier_taps(start, weights)
    count = blocks * size // 2
    centres = offset + np.arange(count) * (model.FFT_POINTS // size)

    # evaluate the signal once on the integer grid that the sums need
    first = centres[0] - lags[-1]
    grid = np.arange(first, centres[-1] - lags[0] + 1, dtype=float)
    values = signal.at(grid - delay(grid)) * 16
    indices = centres[:, None] - lags[None, :] - first
    filtered = values[indices] @ taps
    return filtered * np.exp(-2j * math.pi * start * centres / model.FFT_POINTS)


def rounded(values):
    real = np.clip([model.rnd(v) for v in values.real], -32768, 32767)
    imag = np.clip([model.rnd(v) for v in values.imag], -32768, 32767)
    return np.array(real) + 1j * np.array(imag)


def complex_words(words):
    return np.array([complex(*model.word_value(word)) for word in words])


def relative_error(words, expected, first):
    actual = complex_words(words)[first:]
    expected = np.asarray(expected)[first:]
    check(len(actual) == len(expected), f"{len(actual)} words against {len(expected)} reference words")
    return float(np.sum(np.abs(actual - expected) ** 2) / np.sum(np.abs(expected) ** 2))


def decibels(ratio):
    return 10 * math.log10(ratio) if ratio > 0 else -math.inf


# Faulty variants for the demonstrations

class LastHalfKept(model.Channelizer):
    def keep(self, samples):
        return samples[len(samples) // 2:]


class FirstHalfKept(model.Channelizer):
    def keep(self, samples):
        return samples[:len(samples) // 2]


class BinParitySign(model.Channelizer):
    def carrier_sign(self, z, start, bin_number, block):
        return model.remove_block_sign(z, bin_number, block)


class UnsignedBins(model.Channelizer):
    def bin_phase(self, slope, bin_number):
        return model.ramp_phase(slope, bin_number)


class OddPilotUncorrected(model.Channelizer):
    def pilot_sign(self, z, pilot_bin, block):
        return z


# Cases

def check_switch(case, block):
    switched = model.run(case.adc, case.writes, {block: case.changes})
    for number in range(model.CARRIERS):
        expected = case.result.outputs[number][:block] + case.changed.outputs[number][block:]
        check(switched.outputs[number] == expected, f"{case.name}: carrier {number} differs after a switch")
    check(switched.slopes == case.result.slopes, f"{case.name}: slope differs after a switch")
    print(f"    configuration B written before block {block}: every carrier gives A's blocks, then B's")


@dataclass
class Case:
    name: str
    blocks: int
    adc: list
    writes: list
    changes: list = field(default_factory=list)
    references: dict = field(default_factory=dict)
    tolerance_q16: int = 0
    first_reference_word: int = 0
    result: model.Run = None
    changed: model.Run = None

    def run(self, variant=model.Channelizer):
        return model.run(self.adc, self.writes, variant=variant)


def word_counts(run):
    return "/".join(str(len(run.words(number))) for number in range(model.CARRIERS))


def reference_figures(case, run, label):
    tolerance = case.tolerance_q16 / 65536
    worst = 0.0
    for number, expected in case.references.items():
        error = relative_error(run.words(number), expected, case.first_reference_word)
        worst = max(worst, error)
        print(f"    {label}, carrier {number}: error {error:.2e} ({decibels(error):.1f} dB), "
              f"{'within' if error <= tolerance else 'over'} {tolerance:.2e}")
    return worst


def basic_setup(generator, blocks, delay_samples=0.15):
    carriers = [(1, 2, 20), (1, 3, 45), (1, 4, 130), (1, LOG2, 213)]
    weights = {0: unit_weights(4),
               1: tilted_weights(8, 0.6, 1.4),
               2: unit_weights(16),
               3: raised_cosine_edges(POINTS, 6, 1.2)}
    signal = Signal()
    signal.tone(84, 250, 0.7)
    for number, (_, size_log2, start) in enumerate(carriers):
        size = 1 << size_log2
        low = model.signed_bin(start)
        signal.noise(low, low + size, 220, generator)
        signal.tone(low + size // 2 + 0.5 * (number - 1), 150, 0.3 * number)
    writes = configuration(carriers, weights, loop_enable=1, pilot=84, kp=2, ki=10)
    adc = adc_from_signal(signal, blocks, constant_delay(delay_samples))
    return carriers, weights, writes, adc


def case_basic():
    generator = np.random.default_rng(101)
    blocks = 24
    _, _, writes, adc = basic_setup(generator, blocks)
    case = Case("basic", blocks, adc, writes)
    case.result = case.run()

    # The loop also takes up the pilot's own phase of 0.7 rad
    expected = 0.7 * (1 << 24) / (2 * math.pi * 84) - 65536 * 0.15
    tail = case.result.slopes[blocks // 2:]
    print("    pilot bin 84 at 0.7 rad, loop gains KP 2 and KI 10, input delayed by 0.15 sample")
    print(f"    slopes of blocks 0 to 7: {case.result.slopes[:8]}")
    print(f"    slope over the second half: {min(tail)} to {max(tail)}, {expected:.0f} expected")
    check(max(abs(slope - expected) for slope in tail) < 0.01 * 65536, "basic: loop did not settle")
    return case


def case_change():
    generator = np.random.default_rng(101)
    blocks = 32
    carriers, weights, writes, adc = basic_setup(generator, blocks)

    # Resize carrier 1, move carrier 2 and disable carrier 3. The new weights
    # are for bins that configuration A does not use, so a switch at any
    # block boundary gives whole blocks of either configuration.
    resized = tilted_weights(16, 0.6, 1.4)
    changes = weight_writes(1, resized, first=8)
    changes.append((model.CARRIER_BASE + 4, model.carrier_word(1, 4, 45)))
    changes.append((model.CARRIER_BASE + 8, model.carrier_word(1, 4, 136)))
    changes.append((model.CARRIER_BASE + 12, model.carrier_word(0, LOG2, 213)))
    case = Case("change", blocks, adc, writes, changes)
    case.result = case.run()
    case.changed = model.run(adc, writes + changes)
    check(case.result.slopes == case.changed.slopes, "change: configuration B alters the slope")
    for number in range(model.CARRIERS):
        same = case.result.words(number) == case.changed.words(number)
        print(f"    carrier {number}: {len(case.result.words(number))} words under A, "
              f"{len(case.changed.words(number))} under B, {'identical' if same else 'different'}")
    check(case.result.words(0) == case.changed.words(0), "change: carrier 0 differs under B")
    check(not case.changed.words(3), "change: carrier 3 not disabled under B")
    check_switch(case, 13)
    return case


def case_virus():
    generator = np.random.default_rng(202)
    blocks = 48
    adc = [(int(i), int(q)) for i, q in generator.integers(-2048, 2048, size=(sample_count(blocks), 2))]
    carriers = [(1, LOG2, start) for start in (3, 70, 141, 200)]
    weights = {number: [0x7FFF] * POINTS for number in range(model.CARRIERS)}
    writes = configuration(carriers, weights, loop_enable=1, pilot=99, kp=11, ki=12)
    case = Case("virus", blocks, adc, writes)
    case.result = case.run()

    slopes = case.result.slopes
    steps = [abs(b - a) for a, b in zip(slopes, slopes[1:])]
    moving = sum(1 for step in steps if step > 0)
    limited = sum(1 for slope in slopes if slope in (-(1 << 23), (1 << 23) - 1))
    words = [w for number in range(model.CARRIERS) for w in case.result.words(number)]
    saturated = sum(1 for w in words if {*model.word_value(w)} & {-32768, 32767})
    print(f"    slope changed in {moving} of {len(steps)} block steps, smallest step {min(steps)}, "
          f"median {sorted(steps)[len(steps) // 2]}, {limited} blocks at the 24-bit limit")
    print(f"    {saturated} of {len(words)} output words hold a saturated component")
    check(moving == len(steps), "virus: slope held still in some block")
    return case


def case_track():
    generator = np.random.default_rng(303)
    blocks = 48
    offset, rate = 0.25, 1.0e-4
    delay = drifting_delay(offset, rate)
    carriers = [(1, LOG2, 64), (1, 4, 160), (1, 3, 240), (1, 2, 201)]
    weights = {0: raised_cosine_edges(POINTS),
               1: unit_weights(16),
               2: tilted_weights(8, 1.2, 0.8),
               3: unit_weights(4)}
    signal = Signal()
    signal.tone(37, 500)
    for _, size_log2, start in carriers:
        low = model.signed_bin(start)
        signal.noise(low, low + (1 << size_log2), 200, generator)
    writes = configuration(carriers, weights, loop_enable=1, pilot=37, kp=0, ki=11)
    adc = adc_from_signal(signal, blocks, delay)
    case = Case("track", blocks, adc, writes)
    case.result = case.run()

    # Settled means every slope from block 16 on lies within 0.02 sample of
    # the drift, and the slope's own rate is within 5% of the drift's. The
    # rotator's phase step at bin 37 is 443 slope units, and the loop dithers
    # by about that much.
    settle = 16
    limit = 0.02 * 65536
    centres = model.HOP * np.arange(blocks) + 127.5
    target = -65536 * delay(centres)
    slopes = np.array(case.result.slopes, dtype=float)
    deviation = np.abs(slopes - target)[settle:]
    fitted = np.polyfit(np.arange(settle, blocks), slopes[settle:], 1)[0]
    expected = -65536 * rate * model.HOP
    print(f"    pilot bin 37, delay {offset} sample drifting by {rate:.0e} per sample, KP 0, KI 11")
    print(f"    slope from block {settle} on: deviation from the drift {deviation.mean():.0f} on average, "
          f"{deviation.max():.0f} at most ({deviation.max() / 65536:.4f} sample), limit {limit:.0f} (0.02 sample)")
    print(f"    slope rate {fitted:.1f} per block against {expected:.1f} for the drift "
          f"({100 * (fitted / expected - 1):+.2f}%, limit 5%)")
    check(deviation.max() <= limit, "track: slope did not settle to the drift")
    check(abs(fitted / expected - 1) <= 0.05, "track: slope rate differs from the drift")

    parity = OddPilotUncorrected().run(case.adc, case.writes)
    wild = np.abs(np.array(parity.slopes, dtype=float) - target)[settle:].max()
    print(f"    without the pilot's block sign, the deviation reaches {wild:.0f} ({wild / 65536:.3f} sample)")
    check(wild > limit, "track: the odd-pilot demonstration does not fail")
    return case


def case_sizes():
    generator = np.random.default_rng(404)
    blocks = 24
    carriers = [(1, LOG2, 40), (1, LOG2, 91), (1, 4, 150), (1, 2, 200)]
    weights = {0: raised_cosine_edges(POINTS),
               1: raised_cosine_edges(POINTS),
               2: tilted_weights(16, 1.3, 0.7),
               3: unit_weights(4)}
    signal = Signal()
    signal.noise(36, 127, 700, generator)
    for frequency, phase in ((50, 0.2), (61, 1.9), (100, -0.7), (111, 2.6)):
        signal.tone(frequency, 120, phase)
    signal.noise(146, 212, 300, generator)

    # SIZE fields out of range are written on purpose, to check the limit
    writes = configuration(carriers, weights, size_fields={0: 7, 3: 1})
    adc = adc_from_signal(signal, blocks, no_delay)
    eight = unit_weights(8)
    changes = weight_writes(3, eight, first=4)
    changes.append((model.CARRIER_BASE + 12, model.carrier_word(1, 3, 200)))

    case = Case("sizes", blocks, adc, writes, changes)
    case.result = case.run()
    case.changed = model.run(adc, writes + changes)
    for number in range(model.CARRIERS):
        print(f"    carrier {number}: {len(case.result.words(number)) // blocks * 2} bins under A, "
              f"{len(case.changed.words(number)) // blocks * 2} under B")
    check(len(case.result.words(0)) == blocks * POINTS // 2, "sizes: SIZE 7 not limited")
    check(len(case.result.words(3)) == blocks * 2, "sizes: SIZE 1 not limited")
    check_switch(case, 7)

    tolerance = 0.0001
    case.tolerance_q16 = model.rnd(tolerance * 65536)
    case.first_reference_word = 0
    for number in (0, 1):
        exact = reference(signal, no_delay, carriers[number][2], weights[number], blocks)
        case.references[number] = rounded(exact)
    worst = reference_figures(case, case.result, "model")
    check(worst <= case.tolerance_q16 / 65536, "sizes: model misses the reference")

    # Keeping the wrong half fails, even against a reference aligned to it
    for variant, offset, label in ((LastHalfKept, 128, "last half kept"), (FirstHalfKept, 0, "first half kept")):
        run = case.run(variant)
        for number in (0, 1):
            aligned = rounded(reference(signal, no_delay, carriers[number][2], weights[number], blocks, offset))
            error = relative_error(run.words(number), aligned, case.first_reference_word)
            stored = relative_error(run.words(number), case.references[number], case.first_reference_word)
            print(f"    {label}, carrier {number}: error {error:.2e} ({decibels(error):.1f} dB) against a "
                  f"reference aligned to that half, {stored:.2e} against the stored one")
            check(error > case.tolerance_q16 / 65536, f"sizes: {label} passes")

    run = case.run(BinParitySign)
    for number in (0, 1):
        error = relative_error(run.words(number), case.references[number], case.first_reference_word)
        print(f"    sign removed per odd bin, carrier {number} (start {carriers[number][2]}): "
              f"error {error:.2e} ({decibels(error):.1f} dB)")
        check(error > case.tolerance_q16 / 65536, "sizes: per-bin sign passes")
    return case


# The carrier across bin 128 gets on-bin tones only, and the noise stays
# eight bins clear of it. With a slope, that carrier's response steps in phase
# between bins 127 and 128, and the long time response that follows wraps
# around the block: noise inside it gives about -27 dB of error at 0.3 sample.
def upper_signal(generator, noise_low=-118):
    signal = Signal()
    signal.noise(noise_low, -8, 450, generator)
    signal.noise(90, 112, 250, generator)
    for frequency, phase in ((121, 0.3), (124, 1.0), (126, 2.0), (-127, -1.0), (-125, 0.5), (-122, 2.5)):
        signal.tone(frequency, 150, phase)
    return signal


def case_upper():
    generator = np.random.default_rng(505)
    blocks = 24
    delay_samples = 0.3
    slope_set = model.rnd(delay_samples * 65536)
    applied = constant_delay(slope_set / 65536)
    carriers = [(1, 4, 120), (1, LOG2, 150), (1, LOG2, 196), (1, 3, 236)]
    weights = {0: raised_cosine_edges(16, 4),
               1: raised_cosine_edges(POINTS),
               2: raised_cosine_edges(POINTS, 6, 0.8),
               3: unit_weights(8)}
    signal = upper_signal(generator)
    writes = configuration(carriers, weights, slope_set=slope_set)
    adc = adc_from_signal(signal, blocks, no_delay)
    case = Case("upper", blocks, adc, writes)
    case.result = case.run()
    print(f"    loop off, SLOPE_SET {slope_set}, a delay of {slope_set / 65536:.6f} sample")

    tolerance = 0.001
    case.tolerance_q16 = model.rnd(tolerance * 65536)
    for number in (0, 1, 2):
        exact = reference(signal, applied, carriers[number][2], weights[number], blocks)
        case.references[number] = rounded(exact)
    worst = reference_figures(case, case.result, "model")
    check(worst <= case.tolerance_q16 / 65536, "upper: model misses the reference")

    run = case.run(UnsignedBins)
    for number in (0, 1, 2):
        error = relative_error(run.words(number), case.references[number], case.first_reference_word)
        print(f"    unsigned bin numbers, carrier {number} (start {carriers[number][2]}): "
              f"error {error:.2e} ({decibels(error):.1f} dB)")
        check(error > case.tolerance_q16 / 65536, "upper: unsigned bins pass")
    return case


def case_upper_pilot():
    generator = np.random.default_rng(606)
    blocks = 48
    delay_samples = 0.3
    carriers = [(1, 4, 120), (1, LOG2, 196), (1, 3, 236), (0, 2, 0)]
    weights = {0: raised_cosine_edges(16, 4),
               1: raised_cosine_edges(POINTS),
               2: unit_weights(8)}
    signal = upper_signal(generator, noise_low=-90)
    signal.tone(150 - 256, 250)
    writes = configuration(carriers, weights, loop_enable=1, pilot=150, kp=0, ki=9)
    adc = adc_from_signal(signal, blocks, constant_delay(delay_samples))
    case = Case("upper_pilot", blocks, adc, writes)
    case.result = case.run()

    settle = 16
    expected = -65536 * delay_samples
    slopes = np.array(case.result.slopes[settle:], dtype=float)
    deviation = np.abs(slopes - expected).max()
    limit = 0.005 * 65536
    print(f"    pilot bin 150 (frequency -106), input delayed by {delay_samples} sample, KP 0, KI 9")
    print(f"    slope from block {settle} on: {slopes.min():.0f} to {slopes.max():.0f} against {expected:.1f}, "
          f"largest deviation {deviation:.0f} ({deviation / 65536:.4f} sample), "
          f"limit {limit:.0f} (0.005 sample, about two rotator steps of {(1 << 14) / 106:.0f} at bin 150)")
    check(deviation <= limit, "upper_pilot: slope off the floating-point value")

    run = case.run(UnsignedBins)
    wrong = np.array(run.slopes[settle:], dtype=float)
    print(f"    unsigned bin numbers: slope from block {settle} on {wrong.min():.0f} to {wrong.max():.0f}, "
          f"off by up to {np.abs(wrong - expected).max():.0f}")
    check(np.abs(wrong - expected).max() > limit, "upper_pilot: unsigned bins pass")
    return case


# Files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


# An empty list is written as one zero word, because $readmemh needs data;
# the counts in the info file say how many words are meaningful.
def write_words(path, words, digits):
    lines = [f"{word:0{digits}x}" for word in words] or ["0" * digits]
    write_lines(path, lines)


def write_case(case):
    name = CASES / case.name
    result = case.result
    changed = case.changed

    info = [0] * INFO_WORDS
    info[0] = len(case.adc)
    for number in range(model.CARRIERS):
        info[1 + number] = len(result.words(number))
        info[5 + number] = len(changed.words(number)) if changed else 0
        info[13 + number] = len(case.references.get(number, []))
    info[9] = len(case.writes)
    info[10] = len(case.changes)
    info[11] = len(result.slopes)
    info[12] = result.slopes[-1] & 0xFFFFFFFF
    info[17] = case.tolerance_q16
    info[18] = case.first_reference_word
    write_words(Path(f"{name}.info.hex"), info, 8)

    write_words(Path(f"{name}.adc.hex"), [(i & 0xFFF) << 12 | (q & 0xFFF) for i, q in case.adc], 6)
    write_words(Path(f"{name}.cfg.hex"), [(a & 0xFFF) << 32 | (d & 0xFFFFFFFF) for a, d in case.writes], 11)
    write_words(Path(f"{name}.cfgb.hex"), [(a & 0xFFF) << 32 | (d & 0xFFFFFFFF) for a, d in case.changes], 11)
    for number in range(model.CARRIERS):
        write_words(Path(f"{name}.out{number}.hex"), result.words(number), 8)
        write_words(Path(f"{name}.outb{number}.hex"), changed.words(number) if changed else [], 8)
        values = case.references.get(number, [])
        words = [model.output_word((int(v.real), int(v.imag))) for v in values]
        write_words(Path(f"{name}.ref{number}.hex"), words, 8)
    write_words(Path(f"{name}.slope.hex"), [slope & 0xFFFFFFFF for slope in result.slopes], 8)


README = """\
Test cases
==========

The files in this folder are generated by the case generator from the
reference model. To change them, edit ``tests/gen_cases.py`` or
``model/wfcc_model.py`` and run this from the repository root::

    python3 tests/gen_cases.py

The generator is deterministic and reports what it checked for every case.

Files
-----

Every file is plain hexadecimal for ``$readmemh``, one word per line. A list
with no words is written as a single zero word, so the counts in the info file
must be used.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``NAME.info.hex``
     - 32 words of 32 bits, listed below
   * - ``NAME.adc.hex``
     - ADC samples in order, 24 bits ``{{adc_i, adc_q}}``
   * - ``NAME.cfg.hex``
     - configuration A as APB writes in order, 44 bits ``{{paddr[11:0], pwdata}}``,
       written before traffic and ending with the COMMAND write that sets
       WEIGHTS_VALID
   * - ``NAME.cfgb.hex``
     - configuration B in the same format, applied during traffic
   * - ``NAME.out<c>.hex``
     - expected words of carrier ``c`` under configuration A, block after
       block, 32 bits ``{{re, im}}``
   * - ``NAME.outb<c>.hex``
     - the same under configuration B applied from the first block
   * - ``NAME.ref<c>.hex``
     - floating-point reference of carrier ``c``, rounded to ``{{re, im}}``
   * - ``NAME.slope.hex``
     - slope of every block under configuration A, signed 32 bits

.. list-table:: Info words
   :header-rows: 1
   :widths: 15 85

   * - Word
     - Contents
   * - 0
     - ADC samples
   * - 1 to 4
     - output words of carriers 0 to 3 under configuration A
   * - 5 to 8
     - output words of carriers 0 to 3 under configuration B, 0 without B
   * - 9
     - writes in ``NAME.cfg.hex``
   * - 10
     - writes in ``NAME.cfgb.hex``, 0 without B
   * - 11
     - FFT blocks in the stimulus
   * - 12
     - slope after the last block under configuration A, signed
   * - 13 to 16
     - reference words of carriers 0 to 3, 0 without a reference
   * - 17
     - largest allowed error power relative to the reference power, Q16
   * - 18
     - first reference word compared
   * - 19 to 31
     - 0

Configuration B changes each carrier with a single CARRIERn write, and the
weights it writes are not used under configuration A. Every carrier therefore
matches configuration A up to some block boundary and configuration B after
it, and the slope is the same under both.

A reference is the carrier's zero-phase filter applied to the input by direct
linear convolution, shifted to zero frequency and decimated. Word ``n`` of a
carrier of ``M`` bins is centred on input sample ``64 + 256 n / M``.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 15 10 10 65

   * - Case
     - Blocks
     - Samples
     - Contents
{rows}
"""

PURPOSE = {
    "basic": "Four carriers of 4, 8, 16 and {points} bins at bins 20, 45, 130 and 213 with unit and shaped "
             "weights. The pilot is at bin 84 with the loop on, and the input is band-limited noise and "
             "tones delayed by 0.15 sample.",
    "change": "The stimulus and configuration A of basic. Configuration B resizes carrier 1 to 16 bins "
              "with weights for its new bins, moves carrier 2 from bin 130 to 136 and disables carrier 3.",
    "virus": "The power virus. Full-scale uniform noise on I and Q feeds four carriers of {points} bins "
             "with every weight at 0x7FFF, and loop gains of KP 11 and KI 12 move the slope in every block.",
    "track": "A pilot at the odd bin 37 and four carriers, with an input delay that starts at 0.25 sample "
             "and drifts at 100 ppm. With KP 0 and KI 11 the slope follows the drift.",
    "sizes": "Carriers of {points}, {points}, 16 and 4 bins, with carrier 3 at 8 bins under "
             "configuration B. Carriers 0 and 1 have raised-cosine edges, start at bins 40 and 91, and "
             "have linear-convolution references (tolerance 0.0001, Q16 7). The SIZE fields of carriers "
             "0 and 3 are written as 7 and 1 to check the limit.",
    "upper": "Carriers at bins 120 (across bin 128), 150, 196 and 236, with the loop off and SLOPE_SET "
             "for a delay of 0.3 sample. Carriers 0 to 2 have references from a fractional delay of the "
             "input (tolerance 0.001, Q16 66). The carrier across bin 128 carries on-bin tones only.",
    "upper_pilot": "A pilot at bin 150 with the loop on and the input delayed by 0.3 sample. The slope "
                   "settles within 0.005 sample of -19661.",
}


def write_readme(cases):
    rows = []
    for case in cases:
        rows.append(f"   * - ``{case.name}``\n     - {case.blocks}\n     - {len(case.adc)}\n"
                    f"     - {PURPOSE[case.name].format(points=POINTS)}")
    (CASES / "README.rst").write_text(README.format(rows="\n".join(rows)))


def main():
    global CASES
    parser = argparse.ArgumentParser(description="Write the testbench's case files.")
    parser.add_argument("--output", type=Path, default=CASES, help="folder for the files")
    CASES = parser.parse_args().output.resolve()

    print(f"IFFT_POINTS {POINTS}")
    print("Checking the model against floating point")
    problems = model.float_check(lambda line: print("  " + line))
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    CASES.mkdir(parents=True, exist_ok=True)
    builders = [case_basic, case_change, case_virus, case_track, case_sizes, case_upper, case_upper_pilot]
    cases = []
    for builder in builders:
        name = builder.__name__[len("case_"):]
        print(f"Case {name}")
        try:
            case = builder()
        except CheckFailed as failure:
            print(f"FAIL {failure}")
            return 1
        print(f"    {len(case.adc)} samples, {case.blocks} blocks, words per carrier {word_counts(case.result)}, "
              f"{len(case.writes)} writes in A, {len(case.changes)} in B, final slope {case.result.slopes[-1]}")
        write_case(case)
        cases.append(case)

    write_readme(cases)
    print(f"Wrote {len(cases)} cases to {CASES}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
