#!/usr/bin/env python3
# tdec reference model tests

import argparse
import filecmp
import os
import random
import subprocess
import sys
import time
from multiprocessing import Pool

MODEL_FOLDER = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(MODEL_FOLDER)
sys.path.insert(0, MODEL_FOLDER)
import gen_vectors
import tdec_model as model

CASE_FILES = ("input_beats.hex", "input_len.hex", "expect_beats.hex", "expect_status.hex", "frames.txt")


def expect_error(function, *arguments):
    try:
        function(*arguments)
    except model.ModelError:
        return
    raise AssertionError("%s%r did not raise" % (function.__name__, arguments))


def expect_equal(actual, expected, what):
    if actual != expected:
        raise AssertionError("%s: got %.200r, expected %.200r" % (what, actual, expected))


# Exact max-log reference with plain integers, written from the code equations

INNER_TABLE = (  # state, next, a2, x
    (0, 0, 0, 0), (0, 1, 1, 1), (1, 1, 0, 1), (1, 0, 1, 0))
MIDDLE_TABLE = (  # state, next, a1, m
    (0, 0, 0, 0), (0, 1, 1, 1), (1, 1, 0, 1), (1, 0, 1, 0))
OUTER_TABLE = (  # state, next, c0, c1, u
    (0, 0, 0, 0, 0), (0, 2, 1, 1, 1), (1, 0, 1, 1, 0), (1, 2, 0, 0, 1),
    (2, 1, 1, 0, 0), (2, 3, 0, 1, 1), (3, 1, 0, 1, 0), (3, 3, 1, 0, 1))


def inner_branch(row, values):
    _, _, a, x = row
    prior, channel = values
    return (prior if a == 0 else 0) + (channel if x == 0 else 0)


def inner_outputs(row, values, metric):
    prior, _ = values
    return ((row[2], metric - (prior if row[2] == 0 else 0)),)


def middle_branch(row, values):
    _, _, a, m = row
    prior_m, prior_a = values
    return (prior_a if a == 0 else 0) + (prior_m if m == 0 else 0)


def middle_outputs(row, values, metric):
    prior_m, prior_a = values
    _, _, a, m = row
    return ((m, metric - (prior_m if m == 0 else 0)), (a, metric - (prior_a if a == 0 else 0)))


def outer_branch(row, values):
    _, _, c0, c1, _ = row
    return (values[0] if c0 == 0 else 0) + (values[1] if c1 == 0 else 0)


def outer_outputs(row, values, metric):
    _, _, c0, c1, u = row
    return ((c0, metric - (values[0] if c0 == 0 else 0)),
            (c1, metric - (values[1] if c1 == 0 else 0)),
            (u, metric))


class ReferenceArray:
    def __init__(self, table, states, steps, branch, outputs, scaled):
        self.table = table
        self.scaled = scaled
        self.states = states
        self.steps = steps
        self.branch = branch
        self.outputs = outputs
        self.first = True
        self.end_alpha = None
        self.boundaries = None

    def run(self, inputs):
        steps = self.steps
        count = steps // 16
        zero = [0] * self.states
        end_alpha = [None] * 4
        boundaries = [None] * 4
        results = [None] * (4 * steps)
        edge = None
        for window in (3, 2, 1, 0):
            if window == 0:
                alpha = [0] + [-256] * (self.states - 1)
            else:
                alpha = zero if self.first else self.end_alpha[window - 1]
            local = inputs[window * steps:(window + 1) * steps]

            alphas = [alpha]
            for values in local:
                following = [None] * self.states
                for row in self.table:
                    candidate = alphas[-1][row[0]] + self.branch(row, values)
                    if following[row[1]] is None or candidate > following[row[1]]:
                        following[row[1]] = candidate
                alphas.append(following)
            end_alpha[window] = alphas[-1]

            window_boundaries = [None] * count
            for sub_window in range(count):
                if sub_window == count - 1:
                    beta = zero if window == 3 else edge
                else:
                    beta = zero if self.first else self.boundaries[window][sub_window + 1]
                for step in range(16 * sub_window + 15, 16 * sub_window - 1, -1):
                    values = local[step]
                    best = {}
                    for row in self.table:
                        metric = self.branch(row, values)
                        for index, (bit, partial) in enumerate(self.outputs(row, values, metric)):
                            total = (alphas[step][row[0]] - alphas[step][0]) + (beta[row[1]] - beta[0]) + partial
                            key = (index, bit)
                            best[key] = max(best.get(key, total), total)
                    raws = [best[(index, 0)] - best[(index, 1)] for index in range(len(self.scaled))]
                    results[window * steps + step] = tuple(
                        max(-127, min(127, (3 * raw) >> 2)) if scaled else raw for raw, scaled in zip(raws, self.scaled))

                    previous = [None] * self.states
                    for row in self.table:
                        candidate = beta[row[1]] + self.branch(row, values)
                        if previous[row[0]] is None or candidate > previous[row[0]]:
                            previous[row[0]] = candidate
                    beta = previous
                window_boundaries[sub_window] = beta
            boundaries[window] = window_boundaries
            edge = window_boundaries[0]

        self.end_alpha = end_alpha
        self.boundaries = boundaries
        self.first = False
        return results


def reference_decode(channel):
    pi1 = [(31 * i + 64 * i * i) % 2048 for i in range(2048)]
    pi2 = [(45 * i + 96 * i * i) % 2048 for i in range(2048)]
    inner = ReferenceArray(INNER_TABLE, 2, 512, inner_branch, inner_outputs, (True,))
    middle = ReferenceArray(MIDDLE_TABLE, 2, 512, middle_branch, middle_outputs, (True, True))
    outer = ReferenceArray(OUTER_TABLE, 4, 256, outer_branch, outer_outputs, (True, True, False))
    m2i = i2m = o2m = m2o = None
    written = []
    decisions = {}
    for iteration in range(1, 7):
        order = ("inner", "middle", "outer") if iteration == 6 else ("inner", "middle", "outer", "middle")
        for name in order:
            if name == "inner":
                results = inner.run([(m2i[pi2[n]] if m2i else 0, channel[n]) for n in range(2048)])
                i2m = [0] * 2048
                for n in range(2048):
                    i2m[pi2[n]] = results[n][0]
                written.append({"i2m": i2m})
            elif name == "middle":
                results = middle.run([(i2m[j], o2m[pi1[j]] if o2m else 0) for j in range(2048)])
                m2i = [results[j][0] for j in range(2048)]
                m2o = [0] * 2048
                for j in range(2048):
                    m2o[pi1[j]] = results[j][1]
                written.append({"m2i": m2i, "m2o": m2o})
            else:
                results = outer.run([(m2o[2 * t], m2o[2 * t + 1]) for t in range(1024)])
                o2m = [value for t in range(1024) for value in results[t][:2]]
                decisions[iteration] = [1 if results[t][2] < 0 else 0 for t in range(1024)]
                written.append({"o2m": o2m})
    return written, decisions


# Tests

def test_encoder_round_trip():
    generator = random.Random(11)
    info = [generator.randrange(2) for _ in range(model.FRAME_BITS)]
    codeword = model.Codeword(info)
    expect_equal(codeword.outer[2:6], [info[1] ^ info[0], info[1], info[2] ^ info[1] ^ info[0], info[2] ^ info[0]],
                 "outer code bits")
    expect_equal(codeword.x[1] ^ codeword.x[0], codeword.m[model.PI2[1]], "second accumulator")
    for magnitude in (31, 3):
        decoder = model.Decoder(model.channel_llrs(codeword.x, magnitude=magnitude))
        expect_equal(decoder.decode(), info, "noiseless decode at +-%d" % magnitude)
        expect_equal(decoder.disagree, 0, "disagreement count")


def test_schedule():
    names = [name for _, name in model.SCHEDULE]
    expect_equal(len(names), 23, "pass count")
    expect_equal(names[:4], ["inner", "middle", "outer", "middle"], "iteration 1")
    expect_equal(model.SCHEDULE[-3:], [(6, "inner"), (6, "middle"), (6, "outer")], "iteration 6")


def test_scaling():
    cases = {0: 0, 1: 0, -1: -1, 2: 1, -2: -2, 4: 3, -4: -3, 5: 3, -5: -4, 168: 126, 169: 126, 170: 127,
             171: 127, -169: -127, -170: -127, 762: 127, -762: -127}
    for raw, expected in cases.items():
        expect_equal(model.scale_extrinsic(raw), expected, "scale of %d" % raw)


def test_qpp_permutations():
    for name, table in (("pi1", model.PI1), ("pi2", model.PI2)):
        expect_equal(sorted(table), list(range(model.CODED_BITS)), name + " permutation")
        expect_equal(all(table[i] % 2 == i % 2 for i in range(model.CODED_BITS)), True, name + " parity")


def test_lane_rule():
    for name, table, (f1, _) in (("pi1", model.PI1, model.PI1_COEFFICIENTS),
                                 ("pi2", model.PI2, model.PI2_COEFFICIENTS)):
        rotation = f1 % 4
        for step in range(512):
            row = table[step] % 512
            q = table[step] // 512
            for window in range(model.WINDOWS):
                position = table[step + 512 * window]
                expect_equal((position % 512, position // 512), (row, (q + rotation * window) % 4),
                             "%s window %d step %d" % (name, window, step))


def test_lane_decoding():
    cases = {0x1F: 31, 0x20: -31, 0x21: -31, 0x3F: -1, 0x00: 0, 0xC5: 5, 0x80: 0, 0xE0: -31, 0x7E: -2}
    for byte, expected in cases.items():
        expect_equal(model.lane_llr(byte), expected, "lane %02x" % byte)


def test_framing():
    beats = [0x0102030405060708] * 262
    normal = model.LoadedFrame(beats[:256])
    expect_equal((normal.early, normal.long, normal.channel[:2]), (False, False, [8, 7]), "normal frame")

    early = model.LoadedFrame(beats[:100])
    expect_equal((early.early, early.long), (True, False), "early flags")
    expect_equal((early.channel[799], early.channel[800:]), (1, [0] * 1248), "early rows read as zero")

    long_frame = model.LoadedFrame(beats[:255] + [0x3F3F3F3F3F3F3F3F] + [0x1111111111111111] * 6)
    expect_equal((long_frame.early, long_frame.long, long_frame.channel[2040:]), (False, True, [-1] * 8),
                 "long frame keeps beat 255")

    expect_equal(model.status_word(0, False, False), 0x0800, "agree")
    expect_equal(model.status_word(1024, True, False), 0x1400, "early, 1024 disagree")
    expect_equal(model.status_word(3, False, True), 0x2003, "long, 3 disagree")


def test_assertions_fire():
    statistics = model.Statistics()
    model.select(511, 511, 0, 0, 0, 0, statistics)
    expect_error(model.select, model.wrap(600), 600, 0, 0, 0, 0, statistics)
    expect_error(model.select, 0, 0, model.wrap(513), 513, 0, 0, statistics)
    expect_error(model.select, 5, 6, 0, 0, 0, 0, statistics)

    expect_error(model.relative, [0, model.wrap(600)], [0, 600])
    expect_error(model.check_candidate, 1273)
    expect_error(model.check_candidate, -2049)
    expect_error(model.check_raw, 763)
    expect_error(model.check_raw, -763)
    expect_error(model.check_spread, [0, 255], model.MIDDLE.spread_bound(1), "middle")
    expect_error(model.check_spread, [0, 159], model.INNER.spread_bound(7), "inner")
    expect_error(model.check_spread, [0, 0, 0, 511], model.OUTER.spread_bound(1), "outer first step")
    expect_error(model.check_spread, [0, 0, 0, 509], model.OUTER.spread_bound(2), "outer")
    expect_error(model.check_consistent, [3, 0], [3, 1], "start")

    # Run windows on bad starts and inputs
    zero_inputs = [(0, 0)] * 512
    good = model.uniform_metrics(2)
    wide = ([0, model.wrap(-600)], [0, -600])
    expect_error(model.run_window, model.INNER, zero_inputs, wide, [good] * 32, statistics)
    expect_error(model.run_window, model.INNER, zero_inputs, good, [good] * 31 + [wide], statistics)
    expect_error(model.run_window, model.INNER, [(0, 32)] * 512, good, [good] * 32, statistics)
    expect_error(model.run_window, model.MIDDLE, [(128, 0)] * 512, good, [good] * 32, statistics)
    model.run_window(model.INNER, zero_inputs, good, [good] * 32, statistics)

    expect_error(model.LoadedFrame, [])
    expect_error(model.LoadedFrame, [1 << 64])
    expect_error(model.Codeword, [0] * 1000)


def test_generator_checks_fire():
    result = {"bit_errors": 1, "disagree": 0, "channel_errors": 0, "status": 0x0800,
              "statistics": {"outer": model.Statistics()},
              "last_outer_a_priori": [127] * 2048, "outer_bits": [0] * 2048}
    for check in (gen_vectors.check_no_errors, gen_vectors.check_disagree, gen_vectors.check_channel_errors,
                  gen_vectors.check_saturated_a_priori, gen_vectors.check_wide_compare,
                  gen_vectors.check_early, gen_vectors.check_long):
        expect_error(check, result)


def test_exact_reference():
    specs = gen_vectors.frame_specs()
    for index in (0, 7):
        beats, _, _ = gen_vectors.offered_beats(specs[index])
        frame = model.LoadedFrame(beats)
        decoder = model.Decoder(frame.channel)
        decoder.decode()
        written, decisions = reference_decode(frame.channel)
        for record, expected in zip(decoder.passes, written):
            expect_equal(record.written, expected, "frame %d pass %d extrinsics" % (index, record.number))
        for iteration in (1, 2, 3, 4, 5, 6):
            expect_equal(decoder.outer_decisions[iteration], decisions[iteration],
                         "frame %d iteration %d decisions" % (index, iteration))
        print("  frame %d: 23 passes match the exact reference" % index, flush=True)


def test_read_hex_rejects_garbage():
    folder = os.path.join(REPOSITORY, "build", "model")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "garbage.hex")
    with open(path, "w") as handle:
        handle.write("// header\n00ff\n12 zz\n")
    expect_error(model.read_hex, path)


def test_vectors_fresh(cases):
    fresh = os.path.join(REPOSITORY, "build", "model", "fresh_cases")
    subprocess.run([sys.executable, os.path.join(MODEL_FOLDER, "gen_vectors.py"), "--out", fresh],
                   check=True, stdout=subprocess.DEVNULL)
    for name in CASE_FILES:
        path = os.path.join(cases, name)
        if not os.path.isfile(path):
            raise AssertionError("%s is missing" % path)
        if not filecmp.cmp(path, os.path.join(fresh, name), shallow=False):
            raise AssertionError("%s differs from a fresh generation" % path)


def decode_case(case):
    offered, expect_beats, expect_status = case
    decoder = model.decode_beats(offered)
    return (decoder.beats, decoder.status) == (expect_beats, expect_status)


def test_model_matches_vectors(cases):
    with Pool(gen_vectors.JOBS) as pool:
        matches = pool.map(decode_case, model.read_cases(cases))
    expect_equal([frame for frame, match in enumerate(matches) if not match], [], "frames that differ")


def main():
    parser = argparse.ArgumentParser(description="Test the tdec reference model.")
    parser.add_argument("--cases", default=os.path.join(REPOSITORY, "tests", "cases"))
    options = parser.parse_args()

    tests = [test_encoder_round_trip, test_schedule, test_scaling, test_qpp_permutations, test_lane_rule,
             test_lane_decoding, test_framing, test_assertions_fire, test_generator_checks_fire,
             test_read_hex_rejects_garbage, test_exact_reference,
             lambda: test_vectors_fresh(options.cases), lambda: test_model_matches_vectors(options.cases)]
    names = [test.__name__ for test in tests[:-2]] + ["test_vectors_fresh", "test_model_matches_vectors"]

    passed = failed = 0
    for name, test in zip(names, tests):
        started = time.time()
        print("%s ..." % name, flush=True)
        try:
            test()
        except Exception as error:
            failed += 1
            print("%s FAILED: %s: %s" % (name, type(error).__name__, error), flush=True)
        else:
            passed += 1
            print("%s passed (%.1f s)" % (name, time.time() - started), flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
