#!/usr/bin/env python3
# Alloa-CFR reference model

import argparse
import collections
import dataclasses
import math
import sys

FULL_SCALE = 32767
TAPS = 512
CENTRE_TAP = 255
HALFLEN_MIN = 51
HALFLEN_MAX = 255
WINDOW_MAX = 4
AGE_LIMIT = 511
QUEUE_DEPTH = 3
ALLOCATORS = 2
STAGE_COUNT = 4
UNITY_GAIN = 0x4000

# Register stages of the chain
GAIN_STAGES = 4
HOP_STAGES = 1
HOP_COUNT = 5
STAGE_STAGES = 280
CLIPPER_STAGES = 16
CHAIN_LATENCY = (GAIN_STAGES + HOP_COUNT * HOP_STAGES + STAGE_COUNT * STAGE_STAGES
                 + CLIPPER_STAGES)

# Stage pipeline, cycles after the input port register holds the sample
T_ARBITER = 14
T_ENTRY = 15
T_PRODUCT = 21
T_CANCELLER = 22
T_DELAYED = 277
T_OUTPUT = 279

# Clipper output register, cycles after its input register
T_CLIP_OUTPUT = 15

EMPTY = (0, 0, 0)

# Top and stage register addresses
TOP_HOP = 0
ADDR_CLIP_CTRL = 0x0001
ADDR_GAIN = 0x0002
ADDR_CLIP_T = 0x0003
ADDR_CTRL = 0x0000
ADDR_THRESH = 0x0001
ADDR_WINDOW = 0x0002
ADDR_HALFLEN = 0x0003
ADDR_TABLE = 0x1000


def sat(value):
    return max(-FULL_SCALE, min(FULL_SCALE, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def to_signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


# Build the reciprocal square root table
def rsqrt_table():
    y0 = [0] * 64
    c3 = [0] * 64
    for idx in range(16, 64):
        # Round 2^18 / sqrt(idx + 0.5) half up in integers: the largest y with
        # (2y - 1)^2 (2 idx + 1) <= 2^39.
        limit = 1 << 39
        y = (math.isqrt(limit // (2 * idx + 1)) + 1) // 2
        while (2 * y + 1) ** 2 * (2 * idx + 1) <= limit:
            y += 1
        while (2 * y - 1) ** 2 * (2 * idx + 1) > limit:
            y -= 1
        y0[idx] = y
        c3[idx] = round_shift(y ** 3, 31)
    return y0, c3


Y0_TABLE, C3_TABLE = rsqrt_table()


@dataclasses.dataclass
class ErrorTerms:
    power: int
    zeros: int
    shift: int
    idx: int
    m16: int
    y0: int
    c3: int
    a: int
    b: int
    d: int
    k: int
    ratio: int
    factor: int
    error_i: int
    error_q: int


def error_terms(i, q, threshold):
    power = i * i + q * q
    zeros = 32 - power.bit_length()
    shift = min(zeros >> 1, 15)
    normalised = (power << (2 * shift)) & 0xFFFFFFFF
    idx = normalised >> 26
    m16 = normalised >> 16
    y0 = Y0_TABLE[idx]
    c3 = C3_TABLE[idx]

    # Newton step folded into the threshold
    a = threshold * y0
    b = threshold * m16
    d = (b >> 16) * c3
    k = max(a + (a >> 1) - d, 0)

    ratio = min(k >> (15 - shift), 65535)
    factor = 65536 - ratio
    error_i = round_shift(i * factor, 16)
    error_q = round_shift(q * factor, 16)
    return ErrorTerms(power, zeros, shift, idx, m16, y0, c3, a, b, d, k, ratio, factor,
                      error_i, error_q)


def input_gain(samples, gain):
    out = []
    for valid, i, q in samples:
        if not valid:
            out.append(EMPTY)
            continue
        out.append((1, sat(round_shift(i * gain, 14)), sat(round_shift(q * gain, 14))))
    return out


def qualify_peaks(powers, threshold, window):
    threshold_power = threshold * threshold
    count = len(powers)
    flags = []
    for n in range(count):
        peak = powers[n] > threshold_power
        for offset in range(1, window + 1):
            if not peak:
                break
            before = powers[n - offset] if n - offset >= 0 else 0
            after = powers[n + offset] if n + offset < count else 0
            peak = powers[n] > before and powers[n] >= after
        flags.append(peak)
    return flags


def pulse_product(tap, error):
    h_i, h_q = tap
    e_i, e_q = error
    return (sat(round_shift(h_i * e_i - h_q * e_q, 15)),
            sat(round_shift(h_i * e_q + h_q * e_i, 15)))


@dataclasses.dataclass
class StageConfig:
    enable: bool = False
    threshold: int = 32767
    window: int = 4
    halflen: int = 255
    table: list = dataclasses.field(default_factory=lambda: [None] * TAPS)

    def check(self):
        if not 1 <= self.threshold <= FULL_SCALE:
            raise ValueError(f"threshold {self.threshold} out of range")
        if not 1 <= self.window <= WINDOW_MAX:
            raise ValueError(f"window {self.window} out of range")
        if not HALFLEN_MIN <= self.halflen <= HALFLEN_MAX:
            raise ValueError(f"half-length {self.halflen} out of range")
        if len(self.table) != TAPS:
            raise ValueError("pulse table must hold 512 taps")


@dataclasses.dataclass
class Grant:
    sample: int
    cycle: int
    allocator: int
    error: tuple


@dataclasses.dataclass
class StageResult:
    out: list
    peaks: int
    overflows: int
    grants: list
    overflowed: list
    max_occupancy: int
    taps_played: int


class Allocator:
    def __init__(self):
        self.age = AGE_LIMIT
        self.queue = collections.deque()

    def free(self, span, queue_depth):
        return self.age >= span and len(self.queue) < queue_depth


class Stage:
    def __init__(self, config, allocators=None, queue_depth=None):
        config.check()
        self.config = config
        self.allocator_count = allocators or ALLOCATORS
        self.queue_depth = queue_depth or QUEUE_DEPTH

    def run(self, samples):
        config = self.config
        count = len(samples)
        halflen = config.halflen
        span = 2 * halflen + 1
        first_tap = CENTRE_TAP - halflen
        last_tap = CENTRE_TAP + halflen

        # Detector and error former, one result per slot
        powers = [i * i + q * q for _, i, q in samples]
        flags = qualify_peaks(powers, config.threshold, config.window)
        errors = []
        for (_, i, q), flag in zip(samples, flags):
            if flag:
                terms = error_terms(i, q, config.threshold)
                errors.append((terms.error_i, terms.error_q))
            else:
                errors.append(None)

        allocators = [Allocator() for _ in range(self.allocator_count)]
        product_pipes = [collections.deque([(0, 0)] * (T_PRODUCT - T_ENTRY)) for _ in allocators]
        canceller = (0, 0)
        difference = EMPTY
        output = EMPTY
        out = [EMPTY] * count
        grants = []
        overflowed = []
        peaks = 0
        overflows = 0
        max_occupancy = 0
        taps_played = 0

        for cycle in range(count + T_OUTPUT + 1):
            # Arbiter: the peak of sample n is decided at t14
            granted = None
            sample = cycle - T_ARBITER
            # A peak whose error rounds to zero in I and in Q is dropped before the arbiter
            if config.enable and 0 <= sample < count and flags[sample] and errors[sample] != (0, 0):
                peaks += 1
                for index, allocator in enumerate(allocators):
                    if allocator.free(span, self.queue_depth):
                        granted = index
                        break
                if granted is None:
                    overflows += 1
                    overflowed.append(sample)
                else:
                    grants.append(Grant(sample, cycle, granted, errors[sample]))

            # Address registers: tap j of a grant at cycle g is held at g + 1 + j
            releases = []
            products = []
            for index, allocator in enumerate(allocators):
                product = (0, 0)
                if allocator.queue:
                    error, grant_cycle = allocator.queue[0]
                    tap = cycle - grant_cycle - 1
                    if first_tap <= tap <= last_tap:
                        coefficient = config.table[tap]
                        if coefficient is None:
                            raise ValueError(f"tap {tap} played but never written")
                        product = pulse_product(coefficient, error)
                        taps_played += 1
                    if tap == last_tap:
                        releases.append(index)

                # Read and multiply pipeline, e travelling beside its tap
                product_pipes[index].append(product)
                products.append(product_pipes[index].popleft())

            # Output port register, difference and delay line
            delayed_sample = cycle - T_DELAYED
            output_sample = cycle - T_OUTPUT
            if 0 <= output_sample < count:
                out[output_sample] = output
            output = difference
            if 0 <= delayed_sample < count and samples[delayed_sample][0]:
                _, x_i, x_q = samples[delayed_sample]
                difference = (1, sat(x_i - canceller[0]), sat(x_q - canceller[1]))
            else:
                difference = EMPTY

            # Canceller sum of the allocators' products, kept at full width
            canceller = (sum(p[0] for p in products), sum(p[1] for p in products))

            # Flag and queue updates seen from the next cycle on
            for allocator in allocators:
                allocator.age = min(allocator.age + 1, AGE_LIMIT)
            for index in releases:
                allocators[index].queue.popleft()
            if granted is not None:
                allocators[granted].queue.append((errors[sample], cycle))
                allocators[granted].age = 1
            max_occupancy = max([max_occupancy] + [len(a.queue) for a in allocators])

        return StageResult(out, peaks, overflows, grants, overflowed, max_occupancy, taps_played)


def clipper(samples, enable, threshold):
    threshold_power = threshold * threshold
    out = []
    for valid, i, q in samples:
        if not valid:
            out.append(EMPTY)
            continue
        terms = error_terms(i, q, threshold)
        if enable and terms.power > threshold_power:
            out.append((1, sat(i - terms.error_i), sat(q - terms.error_q)))
        else:
            out.append((1, i, q))
    return out


@dataclasses.dataclass
class ChainConfig:
    stages: list = dataclasses.field(default_factory=lambda: [StageConfig() for _ in range(STAGE_COUNT)])
    gain: int = UNITY_GAIN
    clip_enable: bool = False
    clip_threshold: int = FULL_SCALE

    def check(self):
        if not 0 <= self.gain <= 0xFFFF:
            raise ValueError(f"gain {self.gain} out of range")
        if not 1 <= self.clip_threshold <= FULL_SCALE:
            raise ValueError(f"clipper threshold {self.clip_threshold} out of range")
        for stage in self.stages:
            stage.check()


@dataclasses.dataclass
class ChainResult:
    out: list
    peaks: list
    overflows: list
    stages: list
    gain_out: list


def normalise_input(samples):
    # The input register zeroes I and Q of an empty slot
    return [(1, to_signed16(i), to_signed16(q)) if valid else EMPTY for valid, i, q in samples]


def run_chain(config, samples, allocators=None, queue_depth=None):
    config.check()
    x = input_gain(normalise_input(samples), config.gain)
    gain_out = x
    stage_results = []
    for stage_config in config.stages:
        result = Stage(stage_config, allocators, queue_depth).run(x)
        stage_results.append(result)
        x = result.out
    y = clipper(x, config.clip_enable, config.clip_threshold)
    return ChainResult(y, [r.peaks for r in stage_results], [r.overflows for r in stage_results],
                       stage_results, gain_out)


def output_by_cycle(out):
    # Slot seen on smp_out_* at rising edge c, for inputs captured at edges 0, 1, 2, ...
    return [EMPTY] * CHAIN_LATENCY + list(out)


# Case files
def read_hex_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def config_from_writes(words):
    config = ChainConfig()
    for word in words:
        hop = (word >> 48) & 0xFF
        address = (word >> 32) & 0xFFFF
        data = word & 0xFFFFFFFF
        if hop == TOP_HOP:
            if address == ADDR_CLIP_CTRL:
                config.clip_enable = bool(data & 1)
            elif address == ADDR_GAIN:
                config.gain = data & 0xFFFF
            elif address == ADDR_CLIP_T:
                config.clip_threshold = data & 0xFFFF
            else:
                raise ValueError(f"unexpected top write {word:014x}")
        elif 1 <= hop <= STAGE_COUNT:
            stage = config.stages[hop - 1]
            if address == ADDR_CTRL:
                stage.enable = bool(data & 1)
            elif address == ADDR_THRESH:
                stage.threshold = data & 0xFFFF
            elif address == ADDR_WINDOW:
                stage.window = data & 0x7
            elif address == ADDR_HALFLEN:
                stage.halflen = data & 0xFF
            elif ADDR_TABLE <= address < ADDR_TABLE + TAPS:
                stage.table[address - ADDR_TABLE] = (to_signed16(data >> 16), to_signed16(data))
            else:
                raise ValueError(f"unexpected stage write {word:014x}")
        else:
            raise ValueError(f"hop count {hop} reaches no node")
    config.check()
    return config


def slots_from_words(words):
    return [((word >> 32) & 1, to_signed16(word >> 16), to_signed16(word)) for word in words]


def slot_word(slot):
    valid, i, q = slot
    return (valid << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def format_example(threshold, x_i, x_q):
    terms = error_terms(x_i, x_q, threshold)
    magnitude = math.sqrt(terms.power)
    exact_ratio = threshold * 65536 / magnitude
    exact_i = x_i * (1 - threshold / magnitude)
    exact_q = x_q * (1 - threshold / magnitude)

    def number(value):
        if isinstance(value, float):
            if value == int(value):
                return f"{int(value):,}"
            return f"{value:,.2f}"
        return f"{value:,}"

    miss = max(abs(terms.error_i - exact_i), abs(terms.error_q - exact_q))
    if miss == 0:
        closing = "exact"
    elif miss == 1:
        closing = f"one LSB from the exact {number(exact_i)}"
    else:
        closing = f"{number(miss)} LSB from the exact ({number(exact_i)}, {number(exact_q)})"
    return (f"For T = {number(threshold)} and x = ({number(x_i)}, {number(x_q)}): "
            f"z = {terms.zeros}, s = {terms.shift}, idx = {terms.idx}, m16 = {number(terms.m16)}, "
            f"Y0 = {number(terms.y0)}, C3 = {number(terms.c3)}, A = {number(terms.a)}, "
            f"B = {number(terms.b)}, D = {number(terms.b >> 16)} x {number(terms.c3)} = "
            f"{number(terms.d)}, K = {number(terms.k)}, g = {number(terms.ratio)} "
            f"(exactly {number(exact_ratio)}), f = {number(terms.factor)} and "
            f"e = ({number(terms.error_i)}, {number(terms.error_q)}), {closing}.")


def main():
    parser = argparse.ArgumentParser(description="Alloa-CFR reference model")
    parser.add_argument("--case", help="case prefix, e.g. tests/cases/c51 (reads .cfg and .in)")
    parser.add_argument("--write", help="write the model's output slots to this file")
    parser.add_argument("--grants", action="store_true", help="list every grant and overflow")
    args = parser.parse_args()

    print(format_example(10000, 20000, 0))
    print(f"chain latency {CHAIN_LATENCY} cycles, stage {STAGE_STAGES}")
    if not args.case:
        return 0

    config = config_from_writes(read_hex_words(args.case + ".cfg"))
    samples = slots_from_words(read_hex_words(args.case + ".in"))
    print(f"{args.case}: {len(samples)} slots")
    result = run_chain(config, samples)
    for index, stage in enumerate(result.stages):
        print(f"stage {index}: peaks {stage.peaks}, overflows {stage.overflows}, "
              f"grants {len(stage.grants)}, largest queue {stage.max_occupancy}")
        if args.grants:
            for grant in stage.grants:
                print(f"  grant sample {grant.sample} cycle {grant.cycle} allocator {grant.allocator} "
                      f"e {grant.error}")
            for sample in stage.overflowed:
                print(f"  overflow sample {sample}")
    if args.write:
        with open(args.write, "w") as handle:
            for slot in result.out:
                handle.write(f"{slot_word(slot):09x}\n")
        print(f"wrote {args.write}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
