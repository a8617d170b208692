#!/usr/bin/env python3
"""Sequencer clock gate proof"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "own" / "seq_gate"
TIMEOUT_S = 300
MAX_STEPS = 12


def fail(message):
    print(f"FAIL: seq_gate: {message}", flush=True)
    sys.exit(1)


def run(command, log, timeout):
    print(f"Running {command[0]}, log in {log}", flush=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    return result.returncode


def connections(text, instance):
    match = re.search(rf"\b{instance}\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        fail(f"no instance {instance} in the top level")
    found = {}
    for port, signal in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(1)):
        found[port] = " ".join(signal.split())
    return found


def gate_condition(top):
    text = top.read_text()
    gate = connections(text, "u_cg_seq")
    seq = connections(text, "u_seq")

    # Check that the gate clocks the sequencer
    if "gated_clk" not in gate or seq.get("clk") != gate["gated_clk"]:
        fail(f"u_seq is clocked by {seq.get('clk')}, not by u_cg_seq's gated_clk {gate.get('gated_clk')}")

    # Check the reset term against the sequencer's reset
    # The gate registers its reset input, so reset_delay[1] opens it exactly
    # on the edges at which core_rst_n (reset_delay[2]) holds the sequencer.
    if gate.get("rst_n") != "reset_delay[1]" or seq.get("rst_n") != "core_rst_n" \
            or not re.search(r"assign\s+core_rst_n\s*=\s*reset_delay\[2\]\s*;", text):
        fail("the gate's reset term no longer matches the sequencer's reset (reset_delay[1] and core_rst_n)")

    # Rename the enable's signals to sequencer ports
    ports = {signal: port for port, signal in seq.items() if re.fullmatch(r"\w+", signal)}
    enable = gate.get("enable")
    if not enable:
        fail("u_cg_seq has no enable connection")
    for name in set(re.findall(r"\b[A-Za-z_]\w*\b", enable)):
        if name not in ports:
            fail(f"the gate's enable uses {name}, which is no port of u_seq")
    condition = re.sub(r"\b[A-Za-z_]\w*\b", lambda match: ports[match.group(0)], enable)
    return enable, f"({condition}) || !rst_n"


def check_module(exposed, condition):
    text = exposed.read_text()
    declared = {name: kind for kind, name in re.findall(r"^\s*(reg|wire)\s*(?:\[[^\]]*\])?\s*(\w+);", text, re.M)}
    inputs = []
    outputs = []
    registers = []
    bits = 0
    header = re.search(r"module\s+seq_exposed\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module seq_exposed in {exposed}")
    for name in re.findall(r"\w+", header.group(1)):
        declaration = re.search(rf"^\s*(input|output)\s*(\[[^\]]*\])?\s*{name};", text, re.M)
        if not declaration:
            fail(f"port {name} has no declaration in {exposed}")
        direction, width = declaration.group(1), declaration.group(2) or ""
        if direction == "input" and name != "clk":
            inputs.append((width, name))
        elif direction == "output":
            outputs.append((width, name))
            if declared.get(name) == "reg":
                registers.append((width, name))
                bits += int(width.strip("[]").split(":")[0]) + 1 if width else 1
    if not registers or ("", "rst_n") not in inputs:
        fail(f"no registers or no rst_n input in {exposed}")

    # Compare every register across each edge at which the gate was closed
    lines = ["module seq_gate_check ("]
    lines.append(",\n".join(["  input clk"] + [f"  input {width} {name}" for width, name in inputs]))
    lines.append(");")
    lines += [f"  wire {width} {name};" for width, name in outputs]
    ports = [f".{name}({name})" for name in ["clk"] + [name for _, name in inputs + outputs]]
    lines.append(f"  seq_exposed u_seq ({', '.join(ports)});")
    lines.append(f"  wire [{bits - 1}:0] state = {{{', '.join(name for _, name in registers)}}};")
    lines.append(f"  wire open = {condition};")
    lines.append("  reg started = 1'b0;")
    lines.append("  reg was_open;")
    lines.append(f"  reg [{bits - 1}:0] last_state;")
    lines.append("  always @(posedge clk) begin")
    lines.append("    started <= 1'b1;")
    lines.append("    was_open <= open;")
    lines.append("    last_state <= state;")
    lines.append("  end")
    lines.append("  (* keep *) wire held = !started || was_open || state == last_state;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", bits


def prove(source, windows, condition, name):
    folder = BUILD / name / f"w{windows}"
    folder.mkdir(parents=True, exist_ok=True)

    # Expose every register of the sequencer as an output
    exposed = folder / "seq_exposed.v"
    script = folder / "expose.ys"
    script.write_text(
        f"read_slang {source} --top tdec_seq -G WINDOWS={windows}\n"
        "hierarchy -top tdec_seq\nproc\nopt_clean\nexpose -dff\nrename tdec_seq seq_exposed\n"
        f"write_verilog -noattr {exposed}\n")
    if run(["yosys", "-q", "-s", str(script)], folder / "expose.log", TIMEOUT_S) != 0:
        fail(f"yosys could not read the sequencer, see {folder / 'expose.log'}")
    checker, bits = check_module(exposed, condition)
    (folder / "seq_gate_check.v").write_text(checker)

    # Prove by induction from any defined state followed by a reset edge
    # Inputs are free at every step, and undefined values are ruled out so
    # that the induction does not stall on them.
    log = folder / "sat.log"
    script = folder / "prove.ys"
    script.write_text(
        f"read_verilog -sv {exposed} {folder / 'seq_gate_check.v'}\n"
        "hierarchy -top seq_gate_check\nproc\nflatten\nopt_clean\n"
        f"sat -tempinduct -tempinduct-def -prove held 1 -enable_undef -set-def-inputs -set-init-def "
        f"-set-at 1 rst_n 0 -maxsteps {MAX_STEPS} -show-inputs -dump_vcd {folder / 'counterexample.vcd'}\n")
    status = run(["yosys", "-s", str(script)], log, TIMEOUT_S)
    text = log.read_text()
    if status != 0:
        fail(f"yosys exited with {status} at WINDOWS={windows}, see {log}")
    if "model found for base case: FAIL!" in text:
        steps = re.findall(r"\[base case (\d+)\]", text)
        cycle = steps[-1] if steps else "?"
        fail(f"a register changes at a closed gate, counterexample of {cycle} cycles at WINDOWS={windows}, "
             f"see {folder / 'counterexample.vcd'}")
    if "Reached maximum number of time steps" in text:
        fail(f"undecided after {MAX_STEPS} induction steps at WINDOWS={windows}, see {log}")
    proven = re.findall(r"Induction step proven: SUCCESS!", text)
    if len(proven) != 1:
        fail(f"no verdict in {log}")
    induction = len(re.findall(r"Induction step failed", text)) + 1
    print(f"  WINDOWS={windows}: {bits} register bits held at every closed edge, induction length {induction}",
          flush=True)


def main():
    parser = argparse.ArgumentParser(description="Prove that the sequencer's clock gate never holds back a change")
    parser.add_argument("--top", default=str(ROOT / "rtl/tdec.sv"), help="top level with u_cg_seq and u_seq")
    parser.add_argument("--seq", default=str(ROOT / "rtl/tdec_seq.sv"), help="sequencer source")
    parser.add_argument("--name", default="rtl", help="name of the run in build/own/seq_gate")
    arguments = parser.parse_args()

    top = Path(arguments.top)
    source = Path(arguments.seq)
    for path in (top, source):
        if not path.is_file():
            fail(f"{path} does not exist")
    BUILD.mkdir(parents=True, exist_ok=True)

    # Read the gate's open condition from the top level
    enable, condition = gate_condition(top)
    print(f"Gate enable {enable}, proved as {condition} on tdec_seq", flush=True)

    # Prove at both built window counts
    for windows in (2, 4):
        prove(source.resolve(), windows, condition, arguments.name)
    print(f"PASS: seq_gate: no sequencer register changes at an edge with u_cg_seq closed ({top.name})", flush=True)


if __name__ == "__main__":
    main()
