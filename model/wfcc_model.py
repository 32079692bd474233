#!/usr/bin/env python3
# Whimbrel-FCC reference model

import math
import re
import sys
from dataclasses import dataclass
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent


def read_ifft_points():
    text = (REPOSITORY / "rtl" / "wfcc_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+IFFT_POINTS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError("IFFT_POINTS not found in rtl/wfcc_pkg.sv")
    return int(match.group(1))


IFFT_POINTS = read_ifft_points()
IFFT_LOG2 = IFFT_POINTS.bit_length() - 1
FFT_POINTS = 256
HOP = 128
CARRIERS = 4
WEIGHTS_PER_CARRIER = 64

# Register addresses
CTRL = 0x004
PILOT = 0x008
GAIN = 0x00C
SLOPE_SET = 0x010
CARRIER_BASE = 0x020
COMMAND = 0x030
WEIGHT_BASE = 0x400
WEIGHT_END = 0x800


# Notation

def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -(1 << 15), (1 << 15) - 1)


def sat24(value):
    return clamp(value, -(1 << 23), (1 << 23) - 1)


def sat32(value):
    return clamp(value, -(1 << 31), (1 << 31) - 1)


def half(value):
    return sat16((value + 1) >> 1)


def neg(z):
    return (sat16(-z[0]), sat16(-z[1]))


def mulj(z):
    return (z[1], sat16(-z[0]))


def twiddle(z, cosine, sine):
    real, imag = z
    return (sat16((real * cosine - imag * sine + 8192) >> 14),
            sat16((real * sine + imag * cosine + 8192) >> 14))


def bitrev(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def signed_bin(k):
    return k - FFT_POINTS if k >= FFT_POINTS // 2 else k


def rnd(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def signed_field(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Coefficient tables

FFT_TWIDDLE = [(rnd(16384 * math.cos(2 * math.pi * e / 256)),
                rnd(-16384 * math.sin(2 * math.pi * e / 256))) for e in range(256)]

ROTATOR_TABLE = [(rnd(16384 * math.cos(2 * math.pi * i / 1024)),
                  rnd(16384 * math.sin(2 * math.pi * i / 1024))) for i in range(1024)]


def ifft_twiddle(n, span):
    angle = 2 * math.pi * n / (2 * span)
    return (rnd(16384 * math.cos(angle)), rnd(16384 * math.sin(angle)))


# Input samples

def sample_from_adc(adc_i, adc_q):
    return (signed_field(adc_i, 12) * 16, signed_field(adc_q, 12) * 16)


def block_count(sample_count):
    if sample_count < FFT_POINTS:
        return 0
    return (sample_count - FFT_POINTS) // HOP + 1


def block_input(samples, block):
    first = HOP * block
    return samples[first:first + FFT_POINTS]


# Forward FFT

def fft_minus_j(v, span):
    for q in range(FFT_POINTS):
        if q % (4 * span) >= 3 * span:
            v[q] = mulj(v[q])


def fft_butterflies(v, span):
    for q in range(FFT_POINTS):
        if q % (2 * span) < span:
            top, bottom = v[q], v[q + span]
            v[q] = (half(top[0] + bottom[0]), half(top[1] + bottom[1]))
            v[q + span] = (half(top[0] - bottom[0]), half(top[1] - bottom[1]))


def fft_twiddles(v, stage):
    length = 1 << (10 - stage)
    for q in range(FFT_POINTS):
        r = q % length
        k1 = 1 if r >= length // 2 else 0
        k2 = 1 if r % (length // 2) >= length // 4 else 0
        n3 = r % (length // 4)
        exponent = n3 * (k1 + 2 * k2) * (256 // length) % 256
        v[q] = twiddle(v[q], *FFT_TWIDDLE[exponent])


def forward_fft(block_samples):
    v = list(block_samples)
    for stage in range(1, 9):
        span = FFT_POINTS >> stage
        if stage % 2 == 0:
            fft_minus_j(v, span)
        fft_butterflies(v, span)
        if stage in (2, 4, 6):
            fft_twiddles(v, stage)

    # reorder to bin order
    bins = [None] * FFT_POINTS
    for position in range(FFT_POINTS):
        bins[bitrev(position, 8)] = v[position]
    return bins


# Carrier bins

def carrier_bin_numbers(start, size):
    return [(start + j) % FFT_POINTS for j in range(size)]


def remove_block_sign(z, parity_source, block):
    if parity_source & 1 and block & 1:
        return neg(z)
    return z


def apply_weight(z, weight):
    return (sat16((z[0] * weight + 8192) >> 14), sat16((z[1] * weight + 8192) >> 14))


def ramp_phase(slope, signed_number):
    return (slope * signed_number) % (1 << 24)


def rotate(z, phase):
    cosine, sine = ROTATOR_TABLE[phase >> 14]
    return twiddle(z, cosine, -sine)


# Phase loop

@dataclass
class LoopState:
    slope: int = 0
    integrator: int = 0


def phase_error(rotated_pilot, pilot_bin):
    if signed_bin(pilot_bin) >= 0:
        return rotated_pilot[1]
    return -rotated_pilot[1]


def loop_filter(state, error, kp, ki):
    integrator = sat32(state.integrator + (error << ki))
    slope = sat24((integrator >> 8) + (error << kp))
    return LoopState(slope, integrator)


def loop_disabled(slope_set):
    return LoopState(slope_set, slope_set * 256)


# Inverse FFT

def inverse_fft(values, size_log2):
    size = 1 << size_log2
    v = list(values)
    for stage in range(1, size_log2 + 1):
        span = size >> stage
        for q in range(size):
            if q % (2 * span) < span:
                top, bottom = v[q], v[q + span]
                upper = (sat16(top[0] + bottom[0]), sat16(top[1] + bottom[1]))
                lower = (sat16(top[0] - bottom[0]), sat16(top[1] - bottom[1]))
                if stage < size_log2:
                    lower = twiddle(lower, *ifft_twiddle(q % span, span))
                v[q] = upper
                v[q + span] = lower

    # reorder to time order
    samples = [None] * size
    for position in range(size):
        samples[bitrev(position, size_log2)] = v[position]
    return samples


# Kept samples

def kept_samples(samples):
    size = len(samples)
    return samples[size // 4:3 * size // 4]


def output_word(z):
    return ((z[0] & 0xFFFF) << 16) | (z[1] & 0xFFFF)


def word_value(word):
    return (signed_field(word >> 16, 16), signed_field(word, 16))


# Registers

@dataclass
class Carrier:
    enable: int = 0
    size_log2: int = 2
    start: int = 0

    @property
    def size(self):
        return 1 << self.size_log2


@dataclass
class Bank:
    loop_enable: int
    pilot_bin: int
    kp: int
    ki: int
    slope_set: int
    carriers: list


def carrier_word(enable, size_log2, start):
    return (start & 0xFF) << 16 | (size_log2 & 0x7) << 8 | (enable & 1)


def gain_word(kp, ki):
    return (ki & 0xF) << 8 | (kp & 0xF)


class Registers:
    def __init__(self):
        self.ctrl = 0
        self.pilot = 0
        self.gain = 0
        self.slope_set = 0
        self.carriers = [Carrier() for _ in range(CARRIERS)]
        self.weights_command = False

    def write(self, address, data):
        address &= 0xFFC
        if address == CTRL:
            self.ctrl = data & 0x1
        elif address == PILOT:
            self.pilot = data & 0xFF
        elif address == GAIN:
            self.gain = data & 0xF0F
        elif address == SLOPE_SET:
            self.slope_set = data & 0xFFFFFF
        elif CARRIER_BASE <= address < CARRIER_BASE + 4 * CARRIERS:
            size_log2 = clamp((data >> 8) & 0x7, 2, IFFT_LOG2)
            self.carriers[(address - CARRIER_BASE) // 4] = Carrier(data & 1, size_log2, (data >> 16) & 0xFF)
        elif address == COMMAND:
            if data & 1:
                self.weights_command = True

    def bank(self):
        return Bank(loop_enable=self.ctrl & 1,
                    pilot_bin=self.pilot,
                    kp=self.gain & 0xF,
                    ki=(self.gain >> 8) & 0xF,
                    slope_set=signed_field(self.slope_set, 24),
                    carriers=[Carrier(c.enable, c.size_log2, c.start) for c in self.carriers])


def is_bank_register(address):
    address &= 0xFFC
    return address in (CTRL, PILOT, GAIN, SLOPE_SET, COMMAND) or \
        CARRIER_BASE <= address < CARRIER_BASE + 4 * CARRIERS


def is_weight_register(address):
    return WEIGHT_BASE <= (address & 0xFFC) < WEIGHT_END


# Channelizer

@dataclass
class Run:
    outputs: list
    slopes: list

    def words(self, carrier):
        return [word for block in self.outputs[carrier] for word in block]


class Channelizer:
    def __init__(self):
        self.registers = Registers()
        self.weights = [None] * 256
        self.bank = None
        self.bank_requested = False
        self.weights_valid = False
        self.loop = LoopState()
        self.block = 0

    def write(self, address, data):
        if is_weight_register(address):
            self.weights[((address & 0xFFC) - WEIGHT_BASE) // 4] = signed_field(data, 16)
        else:
            self.registers.write(address, data)
            if is_bank_register(address):
                self.bank_requested = True

    # Apply the bank at a block start, as the clk side does
    def transfer_bank(self):
        if not self.bank_requested:
            return
        self.bank = self.registers.bank()
        if self.registers.weights_command:
            self.weights_valid = True
            self.registers.weights_command = False
        self.bank_requested = False

    def carrier_sign(self, z, start, bin_number, block):
        return remove_block_sign(z, start, block)

    def pilot_sign(self, z, pilot_bin, block):
        return remove_block_sign(z, pilot_bin, block)

    def bin_phase(self, slope, bin_number):
        return ramp_phase(slope, signed_bin(bin_number))

    def keep(self, samples):
        return kept_samples(samples)

    def weight(self, carrier, j):
        value = self.weights[WEIGHTS_PER_CARRIER * carrier + j]
        if value is None:
            raise RuntimeError(f"weight {WEIGHTS_PER_CARRIER * carrier + j} used before it was written")
        return value

    # Run with the loop off at pilot bin 0, where the slope cannot turn the
    # pilot and the integrator would only ramp to its limit
    def update_loop(self, bins, bank):
        if not bank.loop_enable or bank.pilot_bin == 0:
            return loop_disabled(bank.slope_set)
        pilot = self.pilot_sign(bins[bank.pilot_bin], bank.pilot_bin, self.block)
        rotated = rotate(pilot, self.bin_phase(self.loop.slope, bank.pilot_bin))
        error = phase_error(rotated, bank.pilot_bin)
        return loop_filter(self.loop, error, bank.kp, bank.ki)

    def carrier_block(self, bins, number, carrier, slope):
        values = []
        for j, k in enumerate(carrier_bin_numbers(carrier.start, carrier.size)):
            z = self.carrier_sign(bins[k], carrier.start, k, self.block)
            y = apply_weight(z, self.weight(number, j))
            values.append(rotate(y, self.bin_phase(slope, k)))
        return [output_word(z) for z in self.keep(inverse_fft(values, carrier.size_log2))]

    def process_block(self, block_samples):
        bins = forward_fft(block_samples)

        # reset values until the first bank arrives
        bank = self.bank if self.bank is not None else Registers().bank()
        self.loop = self.update_loop(bins, bank)

        outputs = [None] * CARRIERS
        for number, carrier in enumerate(bank.carriers):
            if self.bank is not None and carrier.enable and self.weights_valid:
                outputs[number] = self.carrier_block(bins, number, carrier, self.loop.slope)
        self.block += 1
        return outputs, self.loop.slope

    def run(self, adc, writes, timed_writes=None):
        timed_writes = timed_writes or {}
        samples = [sample_from_adc(i, q) for i, q in adc]
        for address, data in writes:
            self.write(address, data)

        outputs = [[] for _ in range(CARRIERS)]
        slopes = []
        for block in range(block_count(len(samples))):
            for address, data in timed_writes.get(block, []):
                self.write(address, data)
            self.transfer_bank()
            words, slope = self.process_block(block_input(samples, block))
            for number in range(CARRIERS):
                if words[number] is not None:
                    outputs[number].append(words[number])
            slopes.append(slope)
        return Run(outputs, slopes)


def run(adc, writes, timed_writes=None, variant=Channelizer):
    return variant().run(adc, writes, timed_writes)


# Floating-point cross-check

def float_check(report=print):
    import numpy as np

    def error_db(fixed, exact):
        power = np.sum(np.abs(fixed - exact) ** 2)
        return 10 * math.log10(power / np.sum(np.abs(exact) ** 2)) if power else -math.inf

    generator = np.random.default_rng(1)
    failures = []

    # Random block against numpy.fft
    adc = generator.integers(-2048, 2048, size=(FFT_POINTS, 2))
    block = [sample_from_adc(int(i), int(q)) for i, q in adc]
    fixed = np.array([complex(*z) for z in forward_fft(block)])
    exact = np.fft.fft(np.array([complex(*z) for z in block])) / FFT_POINTS
    error = error_db(fixed, exact)
    worst = np.max(np.abs(fixed - exact))
    report(f"  forward FFT, full-scale noise: error {error:.1f} dB, worst bin off by {worst:.2f} LSB")
    if error > -60:
        failures.append("forward FFT error")

    # Tones land in their bins
    for k, amplitude, phase in ((37, 1000.0, 0.4), (200, 1500.0, -1.1)):
        n = np.arange(FFT_POINTS)
        tone = amplitude * 16 * np.exp(1j * (2 * np.pi * signed_bin(k) * n / FFT_POINTS + phase))
        block = [sample_from_adc(int(round(v.real / 16)), int(round(v.imag / 16))) for v in tone]
        bins = np.array([complex(*z) for z in forward_fft(block)])
        peak = int(np.argmax(np.abs(bins)))
        leakage = np.max(np.abs(np.delete(bins, k)))
        report(f"  tone at bin {k} (frequency {signed_bin(k)}): peak in bin {peak}, "
               f"|X| = {abs(bins[k]):.1f} for {amplitude * 16:.0f} expected, "
               f"phase {np.angle(bins[k]):+.4f} for {phase:+.4f} rad, largest other bin {leakage:.1f}")
        if peak != k or abs(abs(bins[k]) - amplitude * 16) > 4 or abs(np.angle(bins[k]) - phase) > 0.005:
            failures.append(f"tone at bin {k}")

    # Inverse FFT against numpy.fft, every size
    for size_log2 in range(2, IFFT_LOG2 + 1):
        size = 1 << size_log2
        values = [(int(a), int(b)) for a, b in generator.integers(-1000, 1000, size=(size, 2))]
        fixed = np.array([complex(*z) for z in inverse_fft(values, size_log2)])
        exact = np.fft.ifft(np.array([complex(*z) for z in values])) * size
        error = error_db(fixed, exact)
        figure = "exact" if error == -math.inf else f"{error:.1f} dB"
        report(f"  inverse FFT, {size} points: error {figure} against size * numpy.fft.ifft")
        if error > -50:
            failures.append(f"inverse FFT of {size} points")

    # Rotator turns by the slope
    z = (10000, 0)
    for slope, k in ((19661, 150), (-19661, 37)):
        rotated = complex(*rotate(z, ramp_phase(slope, signed_bin(k))))
        expected = -2 * np.pi * slope * signed_bin(k) / (1 << 24)
        difference = math.remainder(np.angle(rotated) - expected, 2 * math.pi)
        report(f"  rotation, slope {slope} at bin {k}: {np.angle(rotated):+.4f} rad for "
               f"{math.remainder(expected, 2 * math.pi):+.4f} rad, table truncation {difference:+.4f} "
               f"(0 to {2 * math.pi / 1024:.4f})")
        if not -0.001 <= difference <= 2 * math.pi / 1024 + 0.001:
            failures.append(f"rotation at bin {k}")

    # Tone through a carrier, across blocks
    start, size_log2, offset, amplitude = 61, 4, 5, 800
    size = 1 << size_log2
    n = np.arange(HOP * 9)
    tone = amplitude * np.exp(2j * np.pi * (start + offset) * n / FFT_POINTS)
    adc = [(int(round(v.real)), int(round(v.imag))) for v in tone]
    writes = [(CARRIER_BASE, carrier_word(1, size_log2, start)), (COMMAND, 1)]
    writes += [(WEIGHT_BASE + 4 * j, 16384) for j in range(size)]
    output = np.array([complex(*word_value(w)) for w in run(adc, writes).words(0)])
    expected = amplitude * 16 * 1j ** offset * np.exp(2j * np.pi * offset * np.arange(len(output)) / size)
    error = error_db(output, expected)
    report(f"  tone at bin {start + offset} through a {size}-bin carrier at bin {start}: "
           f"{len(output)} words, error {error:.1f} dB against a continuous tone at {offset}/{size} cycle per word")
    if error > -50:
        failures.append("tone through a carrier")
    return failures


if __name__ == "__main__":
    print(f"IFFT_POINTS {IFFT_POINTS}")
    print("Checking against floating point")
    problems = float_check()
    for problem in problems:
        print(f"FAIL {problem}")
    print("PASS" if not problems else "FAIL")
    sys.exit(1 if problems else 0)
