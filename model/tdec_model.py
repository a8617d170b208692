#!/usr/bin/env python3
# tdec bit-exact reference model

import argparse
import math
import os
import random
import sys
import time

FRAME_BITS = 1024
CODED_BITS = 2048
WINDOWS = 4
SUB_WINDOW = 16
FRAME_BEATS = 256
LANES = 8
SLOT_BEATS = 320

CHANNEL_MAX = 31
A_PRIORI_MAX = 127
METRIC_MODULUS = 1024
METRIC_HALF = 512
WIDE_MIN = -2048
WIDE_MAX = 2047
CANDIDATE_BOUND = 1272
RAW_BOUND = 762
STATE_ZERO_OTHERS = -256

PI1_COEFFICIENTS = (31, 64)
PI2_COEFFICIENTS = (45, 96)

# Channel quantizer steps per nat
LLR_STEPS_PER_NAT = 2.0

STATUS_AGREE = 1 << 11
STATUS_EARLY = 1 << 12
STATUS_LONG = 1 << 13


class ModelError(AssertionError):
    pass


def qpp(f1, f2, size=CODED_BITS):
    return [(f1 * i + f2 * i * i) % size for i in range(size)]


PI1 = qpp(*PI1_COEFFICIENTS)
PI2 = qpp(*PI2_COEFFICIENTS)


def wrap(value):
    return ((value + METRIC_HALF) % METRIC_MODULUS) - METRIC_HALF


def scale_extrinsic(raw):
    return max(-A_PRIORI_MAX, min(A_PRIORI_MAX, (3 * raw) >> 2))


def status_word(disagree, early, long_frame):
    word = disagree & 0x7FF
    if disagree == 0:
        word |= STATUS_AGREE
    if early:
        word |= STATUS_EARLY
    if long_frame:
        word |= STATUS_LONG
    return word


# Encoder

class Codeword:
    def __init__(self, info):
        self.info = list(info)
        if len(self.info) != FRAME_BITS:
            raise ModelError("frame must hold %d information bits" % FRAME_BITS)

        self.outer = []
        previous, before = 0, 0
        for bit in self.info:
            self.outer.append(bit ^ previous ^ before)
            self.outer.append(bit ^ before)
            previous, before = bit, previous

        self.a1 = [self.outer[PI1[j]] for j in range(CODED_BITS)]
        self.m = accumulate(self.a1)
        self.a2 = [self.m[PI2[n]] for n in range(CODED_BITS)]
        self.x = accumulate(self.a2)


def accumulate(bits):
    state = 0
    result = []
    for bit in bits:
        state ^= bit
        result.append(state)
    return result


# Channel

def channel_llrs(code_bits, es_n0_db=None, seed=0, magnitude=CHANNEL_MAX):
    if es_n0_db is None:
        return [magnitude if bit == 0 else -magnitude for bit in code_bits]

    generator = random.Random(seed)
    es_n0 = 10.0 ** (es_n0_db / 10.0)
    sigma = math.sqrt(1.0 / (2.0 * es_n0))
    llrs = []
    for bit in code_bits:
        received = (1.0 - 2.0 * bit) + generator.gauss(0.0, sigma)
        value = round(LLR_STEPS_PER_NAT * 4.0 * es_n0 * received)
        llrs.append(max(-CHANNEL_MAX, min(CHANNEL_MAX, value)))
    return llrs


def pack_beats(llrs, upper_bits_seed=None):
    # Put random values in bits 7:6 and code half of the -31 LLRs as -32 when a seed is given, to exercise the lane rule
    generator = random.Random(upper_bits_seed) if upper_bits_seed is not None else None
    beats = []
    for beat in range(len(llrs) // LANES):
        word = 0
        for lane in range(LANES):
            value = llrs[beat * LANES + lane]
            code = value & 0x3F
            if generator is not None:
                if value == -CHANNEL_MAX and generator.random() < 0.5:
                    code = 0x20
                code |= generator.randrange(4) << 6
            word |= code << (8 * lane)
        beats.append(word)
    return beats


def lane_llr(byte):
    value = byte & 0x3F
    if value >= 32:
        value -= 64
    return max(value, -CHANNEL_MAX)


class LoadedFrame:
    def __init__(self, offered_beats):
        if not offered_beats:
            raise ModelError("a frame offers at least one beat")
        self.offered = len(offered_beats)
        self.early = self.offered < FRAME_BEATS
        self.long = self.offered > FRAME_BEATS
        self.stored = min(self.offered, FRAME_BEATS)

        # Rows at or beyond the stored beat count read as zero
        self.channel = [0] * CODED_BITS
        for beat in range(self.stored):
            word = offered_beats[beat]
            if not 0 <= word < (1 << 64):
                raise ModelError("beat %d is not a 64-bit word" % beat)
            for lane in range(LANES):
                self.channel[beat * LANES + lane] = lane_llr(word >> (8 * lane))


def output_beats(decisions):
    beats = []
    for beat in range(FRAME_BITS // 32):
        word = 0
        for bit in range(32):
            word |= decisions[32 * beat + bit] << bit
        beats.append(word)
    return beats


# Trellis tables

class Trellis:
    def __init__(self, name, states, window_steps, spread_first, spread_later,
                 input_limits, transitions, input_labels, outputs):
        self.name = name
        self.states = states
        self.window_steps = window_steps
        self.sub_windows = window_steps // SUB_WINDOW
        self.spread_first = spread_first
        self.spread_later = spread_later
        self.input_limits = input_limits
        self.transitions = transitions
        self.outputs = outputs

        # Inputs counted in each branch metric
        self.terms = [tuple(i for i, label in enumerate(input_labels) if labels[label] == 0)
                      for _, _, labels in transitions]

        # Input left out of each output
        self.left_out = []
        for label, left_input, _ in outputs:
            self.left_out.append([left_input if left_input is not None and left_input in terms else None
                                  for terms in self.terms])

        # Candidate sets per output
        self.zero_set = [[t for t, (_, _, labels) in enumerate(transitions) if labels[label] == 0]
                         for label, _, _ in outputs]
        self.one_set = [[t for t, (_, _, labels) in enumerate(transitions) if labels[label] == 1]
                        for label, _, _ in outputs]

        self.incoming = [[(t, source) for t, (source, target, _) in enumerate(transitions) if target == state]
                         for state in range(states)]
        self.outgoing = [[(t, target) for t, (source, target, _) in enumerate(transitions) if source == state]
                         for state in range(states)]
        for state in range(states):
            if len(self.incoming[state]) != 2 or len(self.outgoing[state]) != 2:
                raise ModelError("%s state %d needs two transitions each way" % (name, state))

    def spread_bound(self, steps):
        return self.spread_first if steps == 1 else self.spread_later


def inner_trellis():
    # State x(n-1), inputs (A2, C), extrinsic on a2
    transitions = []
    for state in range(2):
        for a in range(2):
            x = state ^ a
            transitions.append((state, x, (a, x)))
    return Trellis("inner", 2, 512, 158, 158, (A_PRIORI_MAX, CHANNEL_MAX),
                   transitions, (0, 1), ((0, 0, True),))


def middle_trellis():
    # State m(j-1), inputs (AM, A1), extrinsics on m and a1
    transitions = []
    for state in range(2):
        for a in range(2):
            m = state ^ a
            transitions.append((state, m, (a, m)))
    return Trellis("middle", 2, 512, 254, 254, (A_PRIORI_MAX, A_PRIORI_MAX),
                   transitions, (1, 0), ((1, 0, True), (0, 1, True)))


def outer_trellis():
    # State 2 u(t-1) + u(t-2), inputs (B0, B1), extrinsics on c(2t) and c(2t+1), APP of u(t)
    transitions = []
    for state in range(4):
        previous, before = state >> 1, state & 1
        for u in range(2):
            c0 = u ^ previous ^ before
            c1 = u ^ before
            transitions.append((state, 2 * u + previous, (c0, c1, u)))
    return Trellis("outer", 4, 256, 510, 508, (A_PRIORI_MAX, A_PRIORI_MAX),
                   transitions, (0, 1), ((0, 0, True), (1, 1, True), (2, None, False)))


INNER = inner_trellis()
MIDDLE = middle_trellis()
OUTER = outer_trellis()


# Statistics

class Statistics:
    FIELDS = ("alpha_spread", "beta_spread", "metric_difference", "candidate_difference",
              "extrinsic_candidate", "raw")

    def __init__(self):
        for name in self.FIELDS:
            setattr(self, name, 0)

    def merge(self, other):
        for name in self.FIELDS:
            setattr(self, name, max(getattr(self, name), getattr(other, name)))

    def line(self):
        return " ".join("%s %d" % (name, getattr(self, name)) for name in self.FIELDS)


# Metric arithmetic checks

def check_consistent(wrapped, exact, what):
    for state, (value, shadow) in enumerate(zip(wrapped, exact)):
        if not -METRIC_HALF <= value < METRIC_HALF or value != wrap(shadow):
            raise ModelError("%s state %d: 10-bit value %d does not match exact %d" % (what, state, value, shadow))


def check_spread(exact, bound, what):
    spread = max(exact) - min(exact)
    if spread > bound:
        raise ModelError("%s: metric spread %d exceeds %d" % (what, spread, bound))
    return spread


def select(x, x_exact, y, y_exact, gx, gy, statistics):
    difference = x_exact - y_exact
    if not -METRIC_HALF <= difference < METRIC_HALF:
        raise ModelError("compare: true metric difference %d is outside -512..511" % difference)

    d = wrap(x - y) + (gx - gy)
    if d != difference + gx - gy or not WIDE_MIN <= d <= WIDE_MAX:
        raise ModelError("compare: d = %d, exact %d" % (d, difference + gx - gy))

    value = wrap(x + gx) if d >= 0 else wrap(y + gy)
    exact = max(x_exact + gx, y_exact + gy)
    if value != wrap(exact):
        raise ModelError("compare: 10-bit result %d differs from exact %d modulo 1024" % (value, exact))

    if abs(difference) > statistics.metric_difference:
        statistics.metric_difference = abs(difference)
    if abs(d) > statistics.candidate_difference:
        statistics.candidate_difference = abs(d)
    return value, exact


def relative(wrapped, exact):
    result = []
    for state in range(len(wrapped)):
        difference = exact[state] - exact[0]
        value = wrap(wrapped[state] - wrapped[0])
        if value != difference:
            raise ModelError("relative metric of state %d: %d, exact %d" % (state, value, difference))
        result.append(value)
    return result


def check_candidate(value):
    if not (WIDE_MIN <= value <= WIDE_MAX and abs(value) <= CANDIDATE_BOUND):
        raise ModelError("output candidate %d is outside +-%d" % (value, CANDIDATE_BOUND))


def check_raw(value):
    if not (WIDE_MIN <= value <= WIDE_MAX and abs(value) <= RAW_BOUND):
        raise ModelError("raw output %d is outside +-%d" % (value, RAW_BOUND))


def check_inputs(trellis, inputs):
    for step, values in enumerate(inputs):
        for value, limit in zip(values, trellis.input_limits):
            if not -limit <= value <= limit:
                raise ModelError("%s input %d at step %d is outside +-%d" % (trellis.name, value, step, limit))


# Window

class WindowResult:
    def __init__(self):
        self.outputs = []
        self.alpha_end = None
        self.beta_boundaries = []


def run_window(trellis, inputs, alpha_start, beta_starts, statistics):
    steps = trellis.window_steps
    states = trellis.states
    if len(inputs) != steps or len(beta_starts) != trellis.sub_windows:
        raise ModelError("%s window needs %d steps" % (trellis.name, steps))
    check_inputs(trellis, inputs)

    # Form branch metrics
    branch = [[sum(values[i] for i in terms) for terms in trellis.terms] for values in inputs]

    # Run the forward recursion over the whole window
    wrapped, exact = alpha_start
    check_consistent(wrapped, exact, "%s start alpha" % trellis.name)
    check_spread(exact, METRIC_HALF - 1, "%s start alpha" % trellis.name)
    alphas = [alpha_start]
    for step in range(steps):
        metrics = branch[step]
        new_wrapped = [0] * states
        new_exact = [0] * states
        for state, ((tx, sx), (ty, sy)) in enumerate(trellis.incoming):
            new_wrapped[state], new_exact[state] = select(wrapped[sx], exact[sx], wrapped[sy], exact[sy],
                                                          metrics[tx], metrics[ty], statistics)
        spread = check_spread(new_exact, trellis.spread_bound(step + 1), "%s alpha step %d" % (trellis.name, step))
        if spread > statistics.alpha_spread:
            statistics.alpha_spread = spread
        wrapped, exact = new_wrapped, new_exact
        alphas.append((wrapped, exact))

    result = WindowResult()
    result.alpha_end = alphas[steps]
    result.outputs = [None] * steps
    result.beta_boundaries = [None] * trellis.sub_windows

    # Run each sub-window backward from its start beta
    for sub_window in range(trellis.sub_windows):
        wrapped, exact = beta_starts[sub_window]
        check_consistent(wrapped, exact, "%s start beta" % trellis.name)
        check_spread(exact, METRIC_HALF - 1, "%s start beta" % trellis.name)
        first = SUB_WINDOW * sub_window
        for step in range(first + SUB_WINDOW - 1, first - 1, -1):
            metrics = branch[step]
            result.outputs[step] = window_outputs(trellis, inputs[step], metrics, alphas[step], (wrapped, exact),
                                                  statistics)

            new_wrapped = [0] * states
            new_exact = [0] * states
            for state, ((tx, x_target), (ty, y_target)) in enumerate(trellis.outgoing):
                new_wrapped[state], new_exact[state] = select(wrapped[x_target], exact[x_target],
                                                              wrapped[y_target], exact[y_target],
                                                              metrics[tx], metrics[ty], statistics)
            done = first + SUB_WINDOW - step
            spread = check_spread(new_exact, trellis.spread_bound(done), "%s beta step %d" % (trellis.name, step))
            if spread > statistics.beta_spread:
                statistics.beta_spread = spread
            wrapped, exact = new_wrapped, new_exact
        result.beta_boundaries[sub_window] = (wrapped, exact)
    return result


def window_outputs(trellis, values, metrics, alpha, beta, statistics):
    alpha_relative = relative(*alpha)
    beta_relative = relative(*beta)
    outputs = []
    for index, (_, _, scaled) in enumerate(trellis.outputs):
        best = []
        for candidates in (trellis.zero_set[index], trellis.one_set[index]):
            top = None
            for t in candidates:
                source, target, _ = trellis.transitions[t]
                left = trellis.left_out[index][t]
                partial = metrics[t] - (values[left] if left is not None else 0)
                candidate = alpha_relative[source] + beta_relative[target] + partial
                check_candidate(candidate)
                if abs(candidate) > statistics.extrinsic_candidate:
                    statistics.extrinsic_candidate = abs(candidate)
                if top is None or candidate > top:
                    top = candidate
            best.append(top)
        raw = best[0] - best[1]
        check_raw(raw)
        if abs(raw) > statistics.raw:
            statistics.raw = abs(raw)
        outputs.append(scale_extrinsic(raw) if scaled else raw)
    return tuple(outputs)


# Array pass

def uniform_metrics(states, value=0):
    return ([wrap(value)] * states, [value] * states)


def state_zero_metrics(states):
    exact = [0] + [STATE_ZERO_OTHERS] * (states - 1)
    return ([wrap(value) for value in exact], exact)


class ArrayState:
    def __init__(self, trellis):
        self.trellis = trellis
        self.first_pass = True
        self.end_alpha = [None] * WINDOWS
        self.beta_boundaries = [[None] * trellis.sub_windows for _ in range(WINDOWS)]


def run_array(array, inputs, statistics, trace=None):
    trellis = array.trellis
    steps = trellis.window_steps
    states = trellis.states
    last = trellis.sub_windows - 1
    zero = uniform_metrics(states)
    outputs = [None] * (WINDOWS * steps)
    end_alpha = [None] * WINDOWS
    beta_boundaries = [None] * WINDOWS

    # Run window 3 first, because window w takes its last start beta from window w + 1 in this pass
    edge_beta = None
    for window in reversed(range(WINDOWS)):
        if window == 0:
            alpha_start = state_zero_metrics(states)
        elif array.first_pass:
            alpha_start = zero
        else:
            alpha_start = array.end_alpha[window - 1]

        beta_starts = []
        for sub_window in range(trellis.sub_windows):
            if sub_window == last:
                beta_starts.append(zero if window == WINDOWS - 1 else edge_beta)
            elif array.first_pass:
                beta_starts.append(zero)
            else:
                beta_starts.append(array.beta_boundaries[window][sub_window + 1])

        window_inputs = inputs[window * steps:(window + 1) * steps]
        result = run_window(trellis, window_inputs, alpha_start, beta_starts, statistics)
        outputs[window * steps:(window + 1) * steps] = result.outputs
        end_alpha[window] = result.alpha_end
        beta_boundaries[window] = result.beta_boundaries
        edge_beta = result.beta_boundaries[0]

        if trace is not None:
            trace.append({"window": window, "inputs": window_inputs, "alpha_start": alpha_start,
                          "beta_starts": beta_starts, "outputs": result.outputs,
                          "alpha_end": result.alpha_end, "beta_edge": result.beta_boundaries[0]})

    array.end_alpha = end_alpha
    array.beta_boundaries = beta_boundaries
    array.first_pass = False
    return outputs


# Decoder

def build_schedule():
    passes = []
    for iteration in range(1, 7):
        arrays = ("inner", "middle", "outer") if iteration == 6 else ("inner", "middle", "outer", "middle")
        passes.extend((iteration, name) for name in arrays)
    return passes


SCHEDULE = build_schedule()


class PassRecord:
    def __init__(self, number, iteration, array_name, inputs, written, decisions=None, trace=None):
        self.number = number
        self.iteration = iteration
        self.array = array_name
        self.inputs = inputs
        self.written = written
        self.decisions = decisions
        self.trace = trace


class Decoder:
    def __init__(self, channel, trace_passes=()):
        if len(channel) != CODED_BITS:
            raise ModelError("channel needs %d LLRs" % CODED_BITS)
        self.channel = list(channel)
        self.trace_passes = set(trace_passes)
        self.arrays = {"inner": ArrayState(INNER), "middle": ArrayState(MIDDLE), "outer": ArrayState(OUTER)}
        self.statistics = {name: Statistics() for name in self.arrays}
        self.memory = {"m2i": None, "i2m": None, "o2m": None, "m2o": None}
        self.passes = []
        self.outer_decisions = {}

    def read(self, name, position):
        # Memories that no pass of this frame has written read as zero
        stored = self.memory[name]
        return 0 if stored is None else stored[position]

    def inner_pass(self, trace):
        inputs = [(self.read("m2i", PI2[n]), self.channel[n]) for n in range(CODED_BITS)]
        outputs = run_array(self.arrays["inner"], inputs, self.statistics["inner"], trace)
        i2m = [0] * CODED_BITS
        for n in range(CODED_BITS):
            i2m[PI2[n]] = outputs[n][0]
        self.memory["i2m"] = i2m
        return inputs, {"i2m": i2m}, None

    def middle_pass(self, trace):
        inputs = [(self.read("i2m", j), self.read("o2m", PI1[j])) for j in range(CODED_BITS)]
        outputs = run_array(self.arrays["middle"], inputs, self.statistics["middle"], trace)
        m2i = [0] * CODED_BITS
        m2o = [0] * CODED_BITS
        for j in range(CODED_BITS):
            m2i[j] = outputs[j][0]
            m2o[PI1[j]] = outputs[j][1]
        self.memory["m2i"] = m2i
        self.memory["m2o"] = m2o
        return inputs, {"m2i": m2i, "m2o": m2o}, None

    def outer_pass(self, trace):
        inputs = [(self.read("m2o", 2 * t), self.read("m2o", 2 * t + 1)) for t in range(FRAME_BITS)]
        outputs = run_array(self.arrays["outer"], inputs, self.statistics["outer"], trace)
        o2m = [0] * CODED_BITS
        decisions = [0] * FRAME_BITS
        for t in range(FRAME_BITS):
            o2m[2 * t], o2m[2 * t + 1], app = outputs[t]
            decisions[t] = 1 if app < 0 else 0
        self.memory["o2m"] = o2m
        return inputs, {"o2m": o2m}, (decisions, [output[2] for output in outputs])

    def decode(self):
        runners = {"inner": self.inner_pass, "middle": self.middle_pass, "outer": self.outer_pass}
        for number, (iteration, array_name) in enumerate(SCHEDULE, start=1):
            trace = [] if number in self.trace_passes else None
            inputs, written, decisions = runners[array_name](trace)
            if decisions is not None:
                self.outer_decisions[iteration] = decisions[0]
            self.passes.append(PassRecord(number, iteration, array_name, inputs, written, decisions, trace))

        self.decisions = self.outer_decisions[6]
        self.disagree = sum(a != b for a, b in zip(self.outer_decisions[5], self.outer_decisions[6]))
        return self.decisions


def decode_beats(offered_beats, trace_passes=()):
    frame = LoadedFrame(offered_beats)
    decoder = Decoder(frame.channel, trace_passes)
    decoder.decode()
    decoder.status = status_word(decoder.disagree, frame.early, frame.long)
    decoder.beats = output_beats(decoder.decisions)
    return decoder


# Debug dump

def hex_value(value, bits):
    return "%0*x" % ((bits + 3) // 4, value & ((1 << bits) - 1))


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def metric_lines(metrics):
    return [hex_value(value, 10) for value in metrics[0]]


def write_dump(decoder, folder):
    os.makedirs(folder, exist_ok=True)
    for record in decoder.passes:
        stem = os.path.join(folder, "pass%02d_%s" % (record.number, record.array))
        for name, values in record.written.items():
            write_lines("%s_%s.hex" % (stem, name), [hex_value(value, 8) for value in values])
        if record.decisions is not None:
            decisions, app = record.decisions
            write_lines(stem + "_decisions.hex", ["%x" % bit for bit in decisions])
            write_lines(stem + "_app.hex", [hex_value(value, 12) for value in app])

        if record.trace is None:
            continue
        for window in record.trace:
            prefix = "%s_w%d_" % (stem, window["window"])
            write_lines(prefix + "inputs.hex",
                        ["".join(hex_value(value, 8) for value in values) for values in window["inputs"]])
            write_lines(prefix + "alpha_start.hex", metric_lines(window["alpha_start"]))
            write_lines(prefix + "beta_start.hex",
                        [line for metrics in window["beta_starts"] for line in metric_lines(metrics)])
            write_lines(prefix + "outputs.hex", [output_line(record.array, values) for values in window["outputs"]])
            write_lines(prefix + "alpha_end.hex", metric_lines(window["alpha_end"]))
            write_lines(prefix + "beta_edge.hex", metric_lines(window["beta_edge"]))

    write_lines(os.path.join(folder, "decisions.hex"), ["%x" % bit for bit in decoder.decisions])
    write_lines(os.path.join(folder, "status.hex"), [hex_value(decoder.status, 16)])


def output_line(array_name, values):
    if array_name == "outer":
        return hex_value(values[0], 8) + hex_value(values[1], 8) + hex_value(values[2], 12)
    return "".join(hex_value(value, 8) for value in values)


# Vector files

def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ModelError("%s line %d: cannot parse %r" % (path, number, line.rstrip()))
    return values


def read_cases(folder):
    beats = read_hex(os.path.join(folder, "input_beats.hex"))
    lengths = read_hex(os.path.join(folder, "input_len.hex"))
    expect_beats = read_hex(os.path.join(folder, "expect_beats.hex"))
    expect_status = read_hex(os.path.join(folder, "expect_status.hex"))
    frames = len(lengths)
    if (len(beats) != frames * SLOT_BEATS or len(expect_beats) != frames * 32 or len(expect_status) != frames):
        raise ModelError("%s: file lengths do not agree with %d frames" % (folder, frames))
    cases = []
    for frame in range(frames):
        offered = beats[frame * SLOT_BEATS:frame * SLOT_BEATS + lengths[frame]]
        cases.append((offered, expect_beats[frame * 32:(frame + 1) * 32], expect_status[frame]))
    return cases


def parse_passes(text):
    numbers = set()
    for item in text.split(","):
        if "-" in item:
            low, high = item.split("-")
            numbers.update(range(int(low), int(high) + 1))
        elif item:
            numbers.add(int(item))
    for number in numbers:
        if not 1 <= number <= len(SCHEDULE):
            raise ModelError("pass %d is outside 1..%d" % (number, len(SCHEDULE)))
    return sorted(numbers)


def main():
    parser = argparse.ArgumentParser(description="Decode tdec test frames with the reference model.")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--frame", type=int, action="append", help="frame index (repeatable, default all)")
    parser.add_argument("--dump", help="folder for pass dumps and window traces of one frame")
    parser.add_argument("--trace-pass", default="1-7", help="passes to trace with --dump (e.g. 1,5 or 1-7)")
    parser.add_argument("--spreads", action="store_true", help="print the largest metric figures per array")
    options = parser.parse_args()

    cases = read_cases(options.cases)
    frames = options.frame if options.frame else list(range(len(cases)))
    if options.dump and len(frames) != 1:
        parser.error("--dump needs exactly one --frame")
    trace_passes = parse_passes(options.trace_pass) if options.dump else ()

    failures = 0
    totals = {name: Statistics() for name in ("inner", "middle", "outer")}
    for frame in frames:
        offered, expect_beats, expect_status = cases[frame]
        started = time.time()
        decoder = decode_beats(offered, trace_passes)
        match = decoder.beats == expect_beats and decoder.status == expect_status
        failures += not match
        print("frame %d: %d beats offered, status %04x, %s (%.1f s)"
              % (frame, len(offered), decoder.status, "matches" if match else "MISMATCH", time.time() - started),
              flush=True)
        for name, figures in decoder.statistics.items():
            totals[name].merge(figures)
        if options.dump:
            write_dump(decoder, options.dump)
            print("dump written to %s" % options.dump)

    if options.spreads:
        for name, figures in totals.items():
            print("%-6s %s" % (name, figures.line()))
    print("%d frames matched, %d mismatched" % (len(frames) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
