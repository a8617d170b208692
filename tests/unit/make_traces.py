#!/usr/bin/env python3
# SISO array unit traces

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import tdec_model as model  # noqa: E402

ARRAYS = {"inner": model.INNER, "middle": model.MIDDLE, "outer": model.OUTER}
RANDOM_PASSES = 3


def frame_passes(name, channel, figures):
    # Trace every pass of one array over a whole frame
    numbers = [number for number, (_, array) in enumerate(model.SCHEDULE, start=1) if array == name]
    decoder = model.Decoder(channel, trace_passes=numbers)
    decoder.decode()
    figures.merge(decoder.statistics[name])
    passes = []
    for record in decoder.passes:
        if record.array == name:
            windows = sorted(record.trace, key=lambda item: item["window"])
            passes.append((1 if not passes else 0, windows))
    return passes


def random_passes(name, seed, figures):
    # Drive the array with uniform inputs over their whole range
    trellis = ARRAYS[name]
    generator = random.Random(seed)
    array = model.ArrayState(trellis)
    statistics = model.Statistics()
    passes = []
    for number in range(RANDOM_PASSES):
        inputs = [tuple(generator.randint(-limit, limit) for limit in trellis.input_limits)
                  for _ in range(model.WINDOWS * trellis.window_steps)]
        trace = []
        model.run_array(array, inputs, statistics, trace)
        windows = sorted(trace, key=lambda item: item["window"])
        passes.append((1 if number == 0 else 0, windows))
    figures.merge(statistics)
    return passes


def write_set(folder, name, passes):
    os.makedirs(folder, exist_ok=True)
    steps = ARRAYS[name].window_steps
    flags = []
    input_lines = []
    output_lines = []
    # Write one line per local step, window 0 first
    for first, windows in passes:
        flags.append("%x" % first)
        for step in range(steps):
            input_lines.append("".join(model.hex_value(value, 8)
                                       for window in windows for value in window["inputs"][step]))
            output_lines.append("".join(model.output_line(name, window["outputs"][step])
                                        for window in windows))
    model.write_lines(os.path.join(folder, "passes.hex"), flags)
    model.write_lines(os.path.join(folder, "inputs.hex"), input_lines)
    model.write_lines(os.path.join(folder, "outputs.hex"), output_lines)


def main():
    parser = argparse.ArgumentParser(description="Write SISO array traces from the reference model.")
    parser.add_argument("--out", required=True, help="trace folder")
    parser.add_argument("--arrays", default="inner,middle,outer")
    options = parser.parse_args()

    # Build a noisy frame and an all-zero noiseless one, whose late a priori values saturate
    generator = random.Random(7)
    info = [generator.randrange(2) for _ in range(model.FRAME_BITS)]
    noisy = model.channel_llrs(model.Codeword(info).x, es_n0_db=-1.0, seed=11)
    quiet = model.channel_llrs(model.Codeword([0] * model.FRAME_BITS).x)

    for name in options.arrays.split(","):
        figures = model.Statistics()
        passes = frame_passes(name, noisy, figures) + frame_passes(name, quiet, figures)
        passes += random_passes(name, 23, figures)
        folder = os.path.join(options.out, name)
        write_set(folder, name, passes)
        print("%s: %d passes written to %s" % (name, len(passes), folder), flush=True)
        print("%s: largest %s" % (name, figures.line()), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
