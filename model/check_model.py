#!/usr/bin/env python3
# Alloa-CFR reference model check

import argparse
import fractions
import math
import os
import random
import sys

import cfr_model as model
import gen_vectors

SPEC_EXAMPLE = (
    "For T = 10,000 and x = (20,000, 0): z = 3, s = 1, idx = 23, m16 = 24,414, Y0 = 54,076, "
    "C3 = 73,635, A = 540,760,000, B = 244,140,000, D = 3,725 x 73,635 = 274,290,375, "
    "K = 536,849,625, g = 32,766 (exactly 32,768), f = 32,770 and e = (10,001, 0), one LSB from "
    "the exact 10,000.")

results = []


def report(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def error_tolerance(threshold):
    # The table's first estimate is within 1.55% of 1/sqrt(m), so one Newton step
    # leaves at most 1.5 x 0.0155^2 = 3.6e-4 of T. T/2048 covers that, and 3 LSB
    # cover the truncations of B and the final rounding.
    return 3 + threshold / 2048


def sat(value):
    return max(-32767, min(32767, value))


def rounded(value, shift):
    return math.floor(fractions.Fraction(value, 1 << shift) + fractions.Fraction(1, 2))


def quiet_samples(rng, count, level):
    return [(1, rng.randint(-level, level), rng.randint(-level, level)) for _ in range(count)]


def stage_config(threshold, window, halflen, table, enable=True):
    return model.StageConfig(enable, threshold, window, halflen, table)


def random_table(rng):
    return [(rng.randint(-32767, 32767), rng.randint(-32767, 32767)) for _ in range(model.TAPS)]


# Sample-domain form of a stage, written apart from the cycle model
def reference_stage(config, samples, queue_depth=3, allocators=2):
    halflen = config.halflen
    threshold_power = config.threshold ** 2
    powers = [i * i + q * q for _, i, q in samples]
    count = len(samples)

    def power_at(n):
        return powers[n] if 0 <= n < count else 0

    grants = [[] for _ in range(allocators)]
    pulses = []
    peaks = 0
    overflows = 0
    for n in range(count):
        window = range(1, config.window + 1)
        if not (powers[n] > threshold_power
                and all(powers[n] > power_at(n - k) for k in window)
                and all(powers[n] >= power_at(n + k) for k in window)):
            continue
        if not config.enable:
            continue

        # A peak whose error rounds to zero in I and in Q is no peak
        terms = model.error_terms(samples[n][1], samples[n][2], config.threshold)
        if (terms.error_i, terms.error_q) == (0, 0):
            continue
        peaks += 1
        for allocator in range(allocators):
            history = grants[allocator]
            aged = not history or n - history[-1] >= 2 * halflen + 1
            occupied = sum(1 for m in history if n - m <= 256 + halflen)
            if aged and occupied < queue_depth:
                history.append(n)
                pulses.append((n, terms.error_i, terms.error_q))
                break
        else:
            overflows += 1

    cancel = [[0, 0] for _ in range(count)]
    for n, e_i, e_q in pulses:
        for offset in range(-halflen, halflen + 1):
            s = n + offset
            if 0 <= s < count:
                h_i, h_q = config.table[model.CENTRE_TAP + offset]
                cancel[s][0] += sat(rounded(h_i * e_i - h_q * e_q, 15))
                cancel[s][1] += sat(rounded(h_i * e_q + h_q * e_i, 15))
    out = []
    for (valid, i, q), (c_i, c_q) in zip(samples, cancel):
        out.append((1, sat(i - c_i), sat(q - c_q)) if valid else model.EMPTY)
    return out, peaks, overflows, grants


def check_example():
    text = model.format_example(10000, 20000, 0)
    report("worked example printed as the specification gives it", text == SPEC_EXAMPLE, text)
    terms = model.error_terms(20000, 0, 10000)
    fields = (terms.zeros, terms.shift, terms.idx, terms.m16, terms.y0, terms.c3, terms.a, terms.b,
              terms.d, terms.k, terms.ratio, terms.factor, terms.error_i, terms.error_q)
    expected = (3, 1, 23, 24414, 54076, 73635, 540760000, 244140000, 274290375, 536849625, 32766,
                32770, 10001, 0)
    report("worked example intermediate values", fields == expected, str(fields))


def check_table():
    y0 = model.Y0_TABLE
    c3 = model.C3_TABLE
    passed = (all(v == 0 for v in y0[:16] + c3[:16]) and max(y0) == 64535 and max(c3) == 125157
              and max(y0).bit_length() <= 16 and max(c3).bit_length() <= 17)
    for idx in range(16, 64):
        exact = 2 ** 15 / math.sqrt((idx + 0.5) / 64)
        passed = passed and abs(y0[idx] - exact) <= 0.5 and abs(c3[idx] - y0[idx] ** 3 / 2 ** 31) <= 0.5
    report("reciprocal square root table", passed, f"Y0 max {max(y0)}, C3 max {max(c3)}")


def check_error_former(rng, cases):
    worst = 0.0
    worst_case = None
    failures = 0
    for n in range(cases):
        threshold = rng.choice((rng.randint(1, 300), rng.randint(1, 32767), rng.randint(16000, 32767)))
        while True:
            limit = 32767 if n % 4 else min(32767, 3 * threshold)
            i = rng.randint(-limit, limit)
            q = rng.randint(-limit, limit)
            if i * i + q * q > threshold * threshold:
                break
        terms = model.error_terms(i, q, threshold)
        magnitude = math.sqrt(i * i + q * q)
        exact_i = i * (1 - threshold / magnitude)
        exact_q = q * (1 - threshold / magnitude)
        miss = max(abs(terms.error_i - exact_i), abs(terms.error_q - exact_q))
        margin = miss - error_tolerance(threshold)
        if margin > 0 or abs(terms.error_i) > abs(i) or abs(terms.error_q) > abs(q):
            failures += 1
        if miss > worst:
            worst = miss
            worst_case = (threshold, i, q)
    report(f"error former within 3 + T/2048 LSB of the exact e over {cases} cases", failures == 0,
           f"{failures} outside, worst {worst:.2f} LSB at T, I, Q = {worst_case}")


def check_gain(rng):
    failures = 0
    for _ in range(5000):
        gain = rng.choice((rng.randint(0, 0xFFFF), 0x4000, 0xFFFF, 0x6000))
        i = rng.randint(-32768, 32767)
        q = rng.randint(-32768, 32767)
        valid = rng.random() < 0.9
        got = model.input_gain(model.normalise_input([(int(valid), i, q)]), gain)[0]
        if valid:
            expected = (1, sat(rounded(i * gain, 14)), sat(rounded(q * gain, 14)))
        else:
            expected = model.EMPTY
        failures += got != expected
    report("input gain rounding, saturation and empty slots", failures == 0, f"{failures} mismatches")


def check_saturation(rng):
    count = 1500
    samples = []
    for _ in range(count):
        if rng.random() < 0.1:
            samples.append((0, rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
        else:
            samples.append((1, rng.choice((-32768, 32767, rng.randint(-32768, 32767))),
                            rng.choice((-32768, 32767, rng.randint(-32768, 32767)))))
    bad = 0
    saturated = 0
    for clip in (False, True):
        stages = [stage_config(rng.randint(500, 4000), rng.randint(1, 4), rng.randint(51, 255),
                               random_table(rng)) for _ in range(4)]
        config = model.ChainConfig(stages, gain=0xFFFF, clip_enable=clip, clip_threshold=30000)
        result = model.run_chain(config, samples)
        for given, (valid, i, q) in zip(samples, result.out):
            if valid != given[0] or (not valid and (i or q)):
                bad += 1
            if valid and not (-32767 <= i <= 32767 and -32767 <= q <= 32767):
                bad += 1
            saturated += valid and (abs(i) == 32767 or abs(q) == 32767)
        for stage in result.stages:
            for valid, i, q in stage.out:
                bad += valid and (i == -32768 or q == -32768)
    report("no 0x8000 and no value past 32,767 in a valid slot, empty slots zero",
           bad == 0 and saturated > 0, f"{bad} bad slots, {saturated} saturated slots seen")


def check_isolated_peak(rng):
    count = 400
    samples = quiet_samples(rng, count, 300)
    samples[200] = (1, 16000, -12000)
    config = stage_config(10000, 4, 51, gen_vectors.unit_pulse())
    result = model.Stage(config).run(samples)
    magnitude = math.hypot(result.out[200][1], result.out[200][2])
    others = all(result.out[n] == samples[n] for n in range(count) if n != 200)
    passed = (abs(magnitude - 10000) <= error_tolerance(10000) and others
              and (result.peaks, result.overflows) == (1, 0))
    report("isolated peak with a unit pulse cancelled to T, nothing else touched", passed,
           f"|out| = {magnitude:.1f} for T = 10,000, output {result.out[200]}")


def check_detector():
    def flags(powers, threshold_power, window):
        samples = [(1, math.isqrt(p), 0) for p in powers]
        for (_, i, _), p in zip(samples, powers):
            assert i * i == p
        return [n for n, f in enumerate(model.qualify_peaks(
            [s[1] ** 2 for s in samples], math.isqrt(threshold_power), window)) if f]

    t = 100
    cases = [
        ("at threshold is no peak", [0, t * t, 0], 1, []),
        ("one above is a peak", [0, 101 ** 2, 0], 1, [1]),
        ("tie of two, the earlier wins", [0, 200 ** 2, 200 ** 2, 0], 1, [1]),
        ("tie W apart, W = 4", [0, 200 ** 2, 150 ** 2, 150 ** 2, 150 ** 2, 200 ** 2, 0], 4, [1]),
        ("tie W + 1 apart, W = 4", [0, 200 ** 2] + [150 ** 2] * 4 + [200 ** 2, 0], 4, [1, 6]),
        ("higher sample 3 away, W = 1", [0, 200 ** 2, 120 ** 2, 150 ** 2, 300 ** 2, 0], 1, [1, 4]),
        ("higher sample 3 away, W = 4", [0, 200 ** 2, 120 ** 2, 150 ** 2, 300 ** 2, 0], 4, [4]),
        ("peak at the first slot", [300 ** 2, 0, 0], 4, [0]),
        ("peak at the last slot", [0, 0, 300 ** 2], 4, [2]),
    ]
    failures = []
    for name, powers, window, expected in cases:
        got = flags(powers, t * t, window)
        if got != expected:
            failures.append(f"{name}: {got} against {expected}")
    report("peak detector window and ties", not failures, "; ".join(failures) or f"{len(cases)} patterns")


def check_thresholds_layout():
    config, samples, layout = gen_vectors.thresholds_layout()
    result = model.run_chain(config, samples)
    inputs = [result.gain_out] + [stage.out for stage in result.stages]
    failures = []
    for index, base, offsets, expected in layout:
        stage_input = inputs[index]
        stage_config = config.stages[index]
        flags = model.qualify_peaks([i * i + q * q for _, i, q in stage_input],
                                    stage_config.threshold, stage_config.window)
        low = base + min(offsets) - model.WINDOW_MAX
        high = base + max(offsets) + model.WINDOW_MAX
        got = [n - base for n in range(low, high + 1) if flags[n]]
        untouched = all(stage_input[base + k] == result.gain_out[base + k] for k in offsets)
        if got != expected or not untouched:
            failures.append(f"stage {index} group at {base}: peaks {got} against {expected}")
    report("thresholds case: every group qualifies exactly the designed peaks at its stage",
           not failures, "; ".join(failures) or f"{len(layout)} groups")


def check_regrant_layout():
    config, samples, layout = gen_vectors.regrant_layout()
    result = model.run_chain(config, samples)
    first_stage, second_stage = result.stages[0], result.stages[1]
    stage_input = first_stage.out
    threshold = config.stages[1].threshold
    flags = model.qualify_peaks([i * i + q * q for _, i, q in stage_input], threshold, config.stages[1].window)
    first_grants = [(g.sample, g.allocator) for g in first_stage.grants]
    second_grants = [(g.sample, g.allocator) for g in second_stage.grants]
    failures = []
    for first, second, real in layout:
        if first_grants.count((first, 0)) != 1 or first_grants.count((second, 1)) != 1:
            failures.append(f"stage 0 did not grant {first} and {second} to allocators 0 and 1")
        if real not in first_stage.overflowed:
            failures.append(f"stage 0 did not overflow {real}")
        for position in (first, second):
            terms = model.error_terms(stage_input[position][1], stage_input[position][2], threshold)
            if not flags[position] or (terms.error_i, terms.error_q) != (0, 0):
                failures.append(f"stage 1 does not qualify {position} with e = (0, 0)")
            if second_stage.out[position] != stage_input[position]:
                failures.append(f"stage 1 changed the residual at {position}")
    expected = [(real, 0) for _, _, real in layout]
    if second_grants != expected or second_stage.overflows != 0 or second_stage.peaks != len(layout):
        failures.append(f"stage 1 grants {second_grants}, {second_stage.overflows} overflows")
    report("regrant case: stage 1 drops both zero-error residuals of every group and allocator 0 takes "
           "the peak 2C later", not failures, "; ".join(failures) or f"{len(layout)} groups")


def check_zero_error_layout(name):
    config, samples, index, layout = gen_vectors.zero_error_layout(name)
    result = model.run_chain(config, samples)
    stage = result.stages[index]
    grants = [(g.sample, g.allocator) for g in stage.grants]
    failures = []
    for kind, first, second, real in layout:
        if kind == "zero":
            if any(sample in (first, second) for sample, _ in grants):
                failures.append(f"{first} or {second} granted")
            if (real, 0) not in grants:
                failures.append(f"{real} not on allocator 0")
            if result.out[first] != samples[first] or result.out[second] != samples[second]:
                failures.append(f"{first} or {second} changed")
        elif (first, 0) not in grants or (second, 1) not in grants or real not in stage.overflowed:
            failures.append(f"one-sided group at {first}: grants {grants}, overflows {stage.overflowed}")
    if stage.peaks != len(grants) + stage.overflows:
        failures.append(f"{stage.peaks} peaks for {len(grants)} grants and {stage.overflows} overflows")
    report(f"{name} case: zero-error peaks pass unchanged with no grant, one-sided zeros are granted",
           not failures, "; ".join(failures) or f"stage {index}: peaks {stage.peaks}, overflows {stage.overflows}")


def check_c51(rng):
    halflen = 51
    span = 2 * halflen + 1
    count = 2300
    samples = quiet_samples(rng, count, 200)
    train = []
    for k in range(12):
        train += [150 + span * k, 150 + span * k + 50]
    overlap = [1600, 1620, 1640]
    boundary = [1900, 1910, 1900 + span - 1, 1900 + span + 3]
    for position in train + overlap + boundary:
        samples[position] = gen_vectors.polar(rng.uniform(17000, 23000), rng.uniform(-3, 3))
    config = stage_config(10000, 2, halflen, gen_vectors.unit_pulse())
    result = model.Stage(config).run(samples)

    allocation = [(g.sample, g.allocator) for g in result.grants]
    expected_train = [(p, k % 2) for k, p in enumerate(train)]
    train_ok = allocation[:len(train)] == expected_train
    cancelled = all(abs(math.hypot(result.out[p][1], result.out[p][2]) - 10000) <= error_tolerance(10000)
                    for p in train + overlap[:2] + boundary[:2] + boundary[3:])
    expected_overflow = [overlap[2], boundary[2]]
    passed = (train_ok and cancelled and result.peaks == len(train) + 7 and result.overflows == 2
              and result.overflowed == expected_overflow and result.max_occupancy == 3)
    report("C = 51: peaks 2C + 1 apart on each allocator all cancelled, the third of three overflows",
           passed, f"peaks {result.peaks}, overflows {result.overflows} at {result.overflowed}, "
           f"largest queue {result.max_occupancy}")

    uncancelled = all(result.out[p] == samples[p] for p in expected_overflow)
    report("an overflowed peak passes uncancelled", uncancelled)

    short = model.Stage(config, queue_depth=2).run(samples)
    report("C = 51 needs the third queue entry (two entries overflow the train)", short.overflows > 2,
           f"{short.overflows} overflows with two entries")


def check_occupancy(rng):
    halflen = 51
    failures = []
    for gap, granted in ((256 + halflen, False), (257 + halflen, True)):
        samples = quiet_samples(rng, 800, 100)
        samples[100] = (1, 20000, 0)
        samples[100 + gap] = (1, 0, 20000)
        config = stage_config(10000, 4, halflen, gen_vectors.unit_pulse())
        result = model.Stage(config, allocators=1, queue_depth=1).run(samples)
        if (len(result.grants) == 2) != granted:
            failures.append(f"gap {gap}: {len(result.grants)} grants")
    report("queue entry occupied for exactly 256 + C cycles after its grant", not failures,
           "; ".join(failures) or "gap 307 refused, 308 granted at C = 51")


def check_c255(rng):
    halflen = 255
    span = 2 * halflen + 1
    count = 3000
    samples = quiet_samples(rng, count, 300)
    peaks = []
    for k in range(5):
        peaks += [280 + span * k, 280 + span * k + 137]
    for position in peaks:
        samples[position] = gen_vectors.polar(rng.uniform(17000, 26000), rng.uniform(-3, 3))
    samples[700] = model.EMPTY
    for table_name, table in (("Kaiser pulse", gen_vectors.pulse_table(halflen, 3.0)),
                              ("random taps", random_table(rng))):
        config = stage_config(9000, 4, halflen, table)
        result = model.Stage(config).run(samples)
        reference, ref_peaks, ref_overflows, _ = reference_stage(config, samples)
        allocation = [g.allocator for g in result.grants]
        passed = (result.out == reference and allocation == [0, 1] * 5 and result.overflows == 0
                  and (result.peaks, result.overflows) == (ref_peaks, ref_overflows)
                  and result.taps_played == 10 * span)
        mismatched = sum(a != b for a, b in zip(result.out, reference))
        report(f"C = 255 back-to-back pulses bit-exact against the sample-domain form ({table_name})",
               passed, f"{mismatched} slots differ, allocators {allocation}, {result.taps_played} taps")


def check_random_against_reference(rng, runs):
    failures = 0
    for run in range(runs):
        count = 1500
        threshold = rng.randint(3000, 20000)
        samples = quiet_samples(rng, count, rng.randint(100, 3000))
        for _ in range(rng.randint(5, 40)):
            position = rng.randrange(count)
            samples[position] = gen_vectors.polar(rng.uniform(5000, 32767), rng.uniform(-3, 3))

        # Add peaks within 3 LSB above T, most of whose errors round to zero
        for _ in range(rng.randint(0, 20)):
            position = rng.randrange(count)
            samples[position] = gen_vectors.polar(threshold + rng.uniform(0.0, 3.0), rng.uniform(-3, 3))
        for _ in range(rng.randint(0, 60)):
            samples[rng.randrange(count)] = model.EMPTY
        halflen = rng.randint(51, 255)
        table = random_table(rng) if run % 2 else gen_vectors.pulse_table(halflen)
        config = stage_config(threshold, rng.randint(1, 4), halflen, table, enable=run % 7 != 3)
        result = model.Stage(config).run(samples)
        reference, peaks, overflows, _ = reference_stage(config, samples)
        if result.out != reference or (result.peaks, result.overflows) != (peaks, overflows):
            failures += 1
            print(f"  run {run}: C {halflen}, W {config.window}, model {result.peaks}/{result.overflows}, "
                  f"reference {peaks}/{overflows}")
    report(f"cycle model against the sample-domain form, {runs} random stages", failures == 0,
           f"{failures} runs differ")


def check_disabled(rng):
    samples = quiet_samples(rng, 600, 300)
    samples[300] = (1, 25000, 1000)
    config = stage_config(10000, 4, 100, gen_vectors.pulse_table(100), enable=False)
    result = model.Stage(config).run(samples)
    report("disabled stage passes samples unchanged with no events",
           result.out == samples and (result.peaks, result.overflows) == (0, 0))


def check_clipper(rng):
    threshold = 12000
    failures = 0
    for _ in range(3000):
        i = rng.randint(-32767, 32767)
        q = rng.randint(-32767, 32767)
        valid, out_i, out_q = model.clipper([(1, i, q)], True, threshold)[0]
        power = i * i + q * q
        if power > threshold ** 2:
            if abs(math.hypot(out_i, out_q) - threshold) > error_tolerance(threshold) + 1:
                failures += 1
        elif (out_i, out_q) != (i, q):
            failures += 1
        if model.clipper([(1, i, q)], False, threshold)[0] != (1, i, q):
            failures += 1
    at = model.clipper([(1, threshold, 0), (0, 5, 5)], True, threshold)
    passed = failures == 0 and at == [(1, threshold, 0), model.EMPTY]
    report("clipper on the circle of radius Tc, untouched at Tc and when disabled", passed,
           f"{failures} failures")


def check_latency():
    passed = (model.CHAIN_LATENCY == 1145 and model.T_OUTPUT + 1 == model.STAGE_STAGES
              and model.T_CANCELLER + model.CENTRE_TAP == model.T_DELAYED
              and model.T_CLIP_OUTPUT + 1 == model.CLIPPER_STAGES
              and model.output_by_cycle([(1, 5, 6)])[1145] == (1, 5, 6))
    report("latency: chain 1,145, stage 280, centre tap meets its peak", passed,
           f"chain {model.CHAIN_LATENCY}")


def check_committed_cases():
    folder = gen_vectors.CASES_DIR
    for name in gen_vectors.CASES:
        prefix = os.path.join(folder, name)
        try:
            headers = []
            for suffix in gen_vectors.SUFFIXES:
                with open(prefix + suffix) as handle:
                    headers.append(handle.readline() == gen_vectors.HEADER)
            writes = model.read_hex_words(prefix + ".cfg")
            config = model.config_from_writes(writes)
            samples = model.slots_from_words(model.read_hex_words(prefix + ".in"))
            expected = model.slots_from_words(model.read_hex_words(prefix + ".out"))
            counts = model.read_hex_words(prefix + ".cnt")
            length = model.read_hex_words(prefix + ".len")
            write_count = model.read_hex_words(prefix + ".ncfg")
        except (OSError, ValueError) as error:
            report(f"case {name}", False, str(error))
            continue
        result = model.run_chain(config, samples)
        order_ok = ring_order_ok(writes, config)
        passed = (all(headers) and result.out == expected and counts == result.peaks + result.overflows
                  and length == [len(samples)] and len(expected) == len(samples)
                  and write_count == [len(writes)] and order_ok)
        report(f"case {name} reproduced from its .cfg and .in", passed,
               f"{len(samples)} slots, peaks {result.peaks}, overflows {result.overflows}, "
               f"{len(writes)} ring writes, order {'ok' if order_ok else 'wrong'}")


def ring_order_ok(writes, config):
    # Tables, then THRESH/WINDOW/HALFLEN, then GAIN and CLIP_T, then CTRL, CLIP_CTRL last
    def rank(word):
        hop = word >> 48
        address = (word >> 32) & 0xFFFF
        if hop == model.TOP_HOP:
            return 4 if address == model.ADDR_CLIP_CTRL else 2
        if address >= model.ADDR_TABLE:
            return 0
        return 3 if address == model.ADDR_CTRL else 1

    ranks = [rank(w) for w in writes]
    if ranks != sorted(ranks) or ranks[-1] != 4:
        return False
    for word in writes:
        hop = word >> 48
        address = (word >> 32) & 0xFFFF
        if hop and address >= model.ADDR_TABLE:
            halflen = config.stages[hop - 1].halflen
            if abs(address - model.ADDR_TABLE - model.CENTRE_TAP) > halflen:
                return False
    return True


MUTATIONS = {
    "age": "an allocator is free only once its last grant is more than 2C + 1 cycles old",
    "rounding": "every rounding drops its half LSB",
    "table": "Y0 at idx 23 is one higher",
    "delay": "the delay line is one cycle longer",
    "expect": "the check expects the committed c51 case to have one more overflow",
}


def apply_mutation(name):
    if name == "age":
        model.Allocator.free = lambda self, span, depth: self.age > span and len(self.queue) < depth
    elif name == "rounding":
        model.round_shift = lambda value, shift: value >> shift
    elif name == "table":
        model.Y0_TABLE[23] += 1
    elif name == "delay":
        model.T_DELAYED += 1
        model.T_OUTPUT += 1
    elif name == "expect":
        original = model.read_hex_words

        def shifted(path):
            words = original(path)
            if path.endswith("c51.cnt"):
                words[4] += 1
            return words
        model.read_hex_words = shifted


def main():
    parser = argparse.ArgumentParser(description="Check the Alloa-CFR reference model")
    parser.add_argument("--mutate", choices=sorted(MUTATIONS),
                        help="run the checks on a deliberately wrong model or expectation")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--quick", action="store_true", help="fewer random cases")
    args = parser.parse_args()

    if args.mutate:
        print(f"mutation {args.mutate}: {MUTATIONS[args.mutate]}")
        apply_mutation(args.mutate)
    rng = random.Random(args.seed)

    check_example()
    check_table()
    check_error_former(rng, 20000 if args.quick else 200000)
    check_gain(rng)
    check_detector()
    check_isolated_peak(rng)
    check_thresholds_layout()
    check_regrant_layout()
    check_zero_error_layout("zero_16650")
    check_zero_error_layout("zero_11500")
    check_c51(rng)
    check_occupancy(rng)
    check_c255(rng)
    check_random_against_reference(rng, 10 if args.quick else 40)
    check_disabled(rng)
    check_clipper(rng)
    check_saturation(rng)
    check_latency()
    check_committed_cases()

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
