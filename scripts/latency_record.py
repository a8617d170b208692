#!/usr/bin/env python3
"""Latency and frame-time record"""

import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

FRAME_BOUND = 23000
LATENCY_BOUND = 23200
TESTS = ("workload", "latency")

HEADER = re.compile(r"test (\w+), clears \d+, seed \d+, clk period [\d.]+ ns")
STORED = re.compile(r"cycle (\d+): frame (\d+) \(vector (\d+)\) stored, \d+ beats offered")
FIRST_BEAT = re.compile(r"cycle (\d+): frame (\d+) \(vector (\d+)\) first beat, started at cycle (\d+), "
                        r"stored at cycle (\d+), (-?\d+) cycles from its start, (-?\d+) from its last stored beat")
OUT = re.compile(r"cycle (\d+): frame (\d+) \(vector (\d+)\) out, 32 beats match, status [0-9a-f]{4}, "
                 r"(-?\d+) cycles after its last stored beat")
INTERVAL = re.compile(r"frame start (\d+) to (\d+): (-?\d+) cycles")
START_TO_OUTPUT = re.compile(r"start to first output: (-?\d+) cycles for all (\d+) frames")
ERROR = re.compile(r"ERROR cycle \d+: .*")
VERDICT = re.compile(r"BENCH (PASS|FAIL)")

# Lines the record does not use
KNOWN = [re.compile(pattern) for pattern in (
    r"",
    r"- .*",
    r"SIGNOFF .*",
    r"FIGURE \w+ -?\d+",
    r"vectors: \d+ frames from \S+",
    r"cycle \d+: core reset at R0, \d+ frames dropped, A0 at cycle \d+",
    r"cycle \d+: core reset ends at R1, A1 at cycle \d+",
    r"cycle \d+: out of reset",
    r"cycle \d+: STATUS [0-9a-f]{8} part way through the decode",
    r"cycle \d+: after the (workload|latency frames): .*",
    r"latency -?\d+( for vector \d+)?",
    r"cycle \d+: \d+ errors, \d+ frames sent",
)]


@dataclass
class Frame:
    vector: int
    stored: int = None
    start: int = None
    first_beat: int = None
    done: int = None
    free: bool = False


@dataclass
class Log:
    label: str
    path: Path
    test: str = None
    frames: dict = None
    printed_first_beats: int = 0


def fail(message):
    print(f"FAIL: latency_record: {message}", flush=True)
    sys.exit(1)


def frame_of(log, match, number):
    index = int(match.group(2))
    vector = int(match.group(3))
    frame = log.frames.setdefault(index, Frame(vector))
    if frame.vector != vector:
        fail(f"{log.path} line {number}: frame {index} is vector {frame.vector} earlier and {vector} here")
    return index, frame


def read_log(label, path):
    if not path.is_file():
        fail(f"{path} does not exist")
    log = Log(label, path, frames={})
    intervals = {}
    start_to_output = None
    verdicts = []
    errors = []

    # Take every line, and stop at one that is not known
    for number, text in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = text.rstrip()
        if match := HEADER.fullmatch(line):
            if log.test is not None:
                fail(f"{path} line {number}: a second run header")
            log.test = match.group(1)
        elif match := STORED.fullmatch(line):
            index, frame = frame_of(log, match, number)
            frame.stored = int(match.group(1))
        elif match := FIRST_BEAT.fullmatch(line):
            index, frame = frame_of(log, match, number)
            tick, start, stored, from_start, from_stored = (int(group) for group in match.group(1, 4, 5, 6, 7))
            if stored != frame.stored or from_start != tick - start or from_stored != tick - stored:
                fail(f"{path} line {number}: frame {index}'s first beat line does not add up")
            frame.first_beat = tick
            frame.start = start
            log.printed_first_beats += 1
        elif match := OUT.fullmatch(line):
            index, frame = frame_of(log, match, number)
            if frame.stored is None:
                fail(f"{path} line {number}: frame {index} is out before it was stored")
            first_beat = frame.stored + int(match.group(4))
            if frame.first_beat is not None and frame.first_beat != first_beat:
                fail(f"{path} line {number}: frame {index}'s latency disagrees with its first beat line")
            frame.first_beat = first_beat
            frame.done = int(match.group(1))
        elif match := INTERVAL.fullmatch(line):
            intervals[int(match.group(1))] = int(match.group(3))
        elif match := START_TO_OUTPUT.fullmatch(line):
            start_to_output = int(match.group(1))
        elif ERROR.fullmatch(line):
            errors.append(f"line {number}: {line}")
        elif match := VERDICT.fullmatch(line):
            verdicts.append(match.group(1))
        elif not any(pattern.fullmatch(line) for pattern in KNOWN):
            fail(f"{path} line {number} is not understood: {line}")

    # Check the bench's own verdict
    if log.test is None:
        fail(f"{path} has no run header")
    if log.test not in TESTS:
        fail(f"{path} is not a run of test=workload or test=latency (test {log.test})")
    if errors:
        fail(f"{path} holds bench errors, first at {errors[0]}")
    if verdicts != ["PASS"]:
        fail(f"{path} ends with verdicts {verdicts or 'none'}, not one BENCH PASS")
    if not log.frames:
        fail(f"{path} holds no frames")
    indices = sorted(log.frames)
    if indices != list(range(len(indices))):
        fail(f"{path} numbers its frames {indices}")
    for index in indices:
        frame = log.frames[index]
        if frame.stored is None or frame.done is None:
            fail(f"{path}: frame {index} is not both stored and out")
    if log.printed_first_beats not in (0, len(indices)):
        fail(f"{path} has first beat lines for {log.printed_first_beats} of {len(indices)} frames")

    # Workload starts: from the first beat lines, or from frame 0 and the intervals
    if log.test == "workload":
        if start_to_output is None or any(index not in intervals for index in indices[:-1]):
            fail(f"{path} lacks the start to first output line or a frame start interval")
        first = log.frames[0]
        if log.printed_first_beats == 0:
            first.start = first.first_beat - start_to_output
        elif first.first_beat - first.start != start_to_output:
            fail(f"{path}: frame 0's start to output differs from the bench's summary line")
        for index in indices[1:]:
            start = log.frames[index - 1].start + intervals[index - 1]
            if log.printed_first_beats == 0:
                log.frames[index].start = start
            elif log.frames[index].start != start:
                fail(f"{path}: frame {index}'s start differs from the frame start interval")

    # The decoder is free when every earlier frame has left before the last beat
    for index in indices:
        frame = log.frames[index]
        frame.free = all(log.frames[earlier].done < frame.stored for earlier in indices[:index])
    print(f"Read {path}: test={log.test}, {len(indices)} frames, first beat lines for {log.printed_first_beats}",
          flush=True)
    return log


def rows(logs, test):
    groups = {}
    for log in logs:
        if log.test != test:
            continue
        for index, frame in sorted(log.frames.items()):
            spacing = None
            if test == "workload" and index > 0:
                spacing = frame.start - log.frames[index - 1].start
            key = (index, frame.vector, frame.stored, frame.start, frame.first_beat,
                   None if frame.start is None else frame.first_beat - frame.start,
                   frame.first_beat - frame.stored if frame.free else None, spacing)
            groups.setdefault(key, []).append(log.label)
    return sorted(groups.items(), key=lambda item: item[0][0])


def cell(value, missing=""):
    return missing if value is None else f"{value:,}"


def simple_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule, ""]


def write_tables(path, logs, results):
    lines = [".. Written by scripts/latency_record.py (make latency-record). Do not edit.", "",
             "Written by ``scripts/latency_record.py`` from these logs:", ""]
    lines += simple_table(["name", "test", "log"], [[log.label, log.test, f"``{log.path}``"] for log in logs])
    header = ["runs", "frame", "vector", "stored", "start", "first beat", "start to output", "latency", "spacing"]
    for test in TESTS:
        body = []
        for key, labels in rows(logs, test):
            index, vector, stored, start, first_beat, start_to_output, latency, spacing = key
            body.append([", ".join(labels), str(index), str(vector), cell(stored), cell(start, "not printed"),
                         cell(first_beat), cell(start_to_output, "not printed"), cell(latency), cell(spacing)])

        # Spacing is the frame time only under back-to-back input
        if test != "workload":
            body = [row[:-1] for row in body]
        lines += [f"Frames of ``test={test}``:", ""] + simple_table(header[:len(body[0])], body)
    lines += simple_table(["claim", "bound", "result", "verdict"], results)
    Path(path).write_text("\n".join(lines))
    print(f"Wrote {path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check frame time and latency in bench logs and tabulate them")
    parser.add_argument("logs", nargs="+", metavar="NAME=LOG",
                        help="a bench log of test=workload or test=latency, with the name of its run")
    parser.add_argument("--tables", help="reStructuredText file to write the tables to")
    arguments = parser.parse_args()

    logs = []
    for argument in arguments.logs:
        label, separator, path = argument.partition("=")
        if Path(argument).is_file() or not separator or not label or not path:
            fail(f"{argument} is not NAME=LOG")
        logs.append(read_log(label, Path(path)))

    # Collect the figures of each claim
    workload = [log for log in logs if log.test == "workload"]
    if not workload:
        fail("no test=workload log was given")
    if not any(log.test == "latency" for log in logs):
        fail("no test=latency log was given")
    start_to_output = [frame.first_beat - frame.start for log in workload for frame in log.frames.values()]
    latency = [frame.first_beat - frame.stored for log in logs for frame in log.frames.values() if frame.free]
    spacing = [log.frames[index].start - log.frames[index - 1].start for log in workload for index in range(1, len(log.frames))]
    if not latency or not spacing:
        fail("the logs hold no frame with the decoder free or no two workload frame starts")

    # Judge each claim
    claims = [
        ("start to first output, every workload frame", "equal", start_to_output, "frames", len(set(start_to_output)) == 1),
        ("latency, every frame with the decoder free", "equal", latency, "frames", len(set(latency)) == 1),
        ("latency with the decoder free", f"at most {LATENCY_BOUND:,}", latency, "frames", max(latency) <= LATENCY_BOUND),
        ("frame start spacing, workload", f"at most {FRAME_BOUND:,}", spacing, "intervals", max(spacing) <= FRAME_BOUND),
    ]
    results = []
    failed = []
    for claim, bound, values, unit, passed in claims:
        verdict = "PASS" if passed else "FAIL"
        found = ", ".join(f"{value:,}" for value in sorted(set(values)))
        results.append([claim, bound, found, verdict])
        print(f"{verdict}: {claim}: {found} cycles over {len(values)} {unit}, {bound}", flush=True)
        if not passed:
            failed.append(f"{claim} is {found}, not {bound}")

    if arguments.tables:
        write_tables(arguments.tables, logs, results)
    if failed:
        fail("; ".join(failed))
    print(f"PASS: latency_record: {len(logs)} logs, start to first output {start_to_output[0]}, latency {latency[0]}, "
          f"frame start spacing at most {max(spacing)} cycles", flush=True)


if __name__ == "__main__":
    main()
