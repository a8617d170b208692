#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import collections
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "own" / "scan"
TIMEOUT_S = 3600


def fail(message):
    print(f"FAIL: scan_shift: {message}", flush=True)
    sys.exit(1)


def run(command, log, timeout):
    print("Running " + " ".join(str(part) for part in command[:3]) + " ...", flush=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    return result.returncode


def chain_lengths(report):
    lengths = collections.Counter()
    with open(report) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{report} line {number} cannot be read: {line.strip()}")
            lengths[int(fields[0])] += 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("design", help="placed or later database (.odb), or a netlist written from one (.v)")
    parser.add_argument("chains", help="scan chain record written by flow/scan_stitch.tcl")
    parser.add_argument("--name", default=None, help="name of the run in build/own/scan")
    arguments = parser.parse_args()

    design = Path(arguments.design)
    chains = Path(arguments.chains)
    for path in (design, chains):
        if not path.is_file():
            fail(f"{path} does not exist")
    name = arguments.name or design.stem
    BUILD.mkdir(parents=True, exist_ok=True)

    # Read the expected chain lengths
    lengths = chain_lengths(chains)
    if sorted(lengths) != list(range(16)):
        fail(f"{chains} lists chains {sorted(lengths)}, not 0 to 15")
    print(f"Chains: {len(lengths)}, lengths {min(lengths.values())} to {max(lengths.values())}", flush=True)

    # Write the netlist from the database
    if design.suffix == ".odb":
        netlist = BUILD / f"{name}.v"
        script = BUILD / f"{name}_write.tcl"
        script.write_text(f"read_db {design.resolve()}\nwrite_verilog {netlist}\n")
        print(f"Writing {netlist} from {design}", flush=True)
        if run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], BUILD / f"{name}_write.log", 600) != 0 or not netlist.is_file():
            fail(f"openroad could not write the netlist, see {BUILD / (name + '_write.log')}")
    elif design.suffix == ".v":
        netlist = design
    else:
        fail(f"{design} is neither a database nor a netlist")
    if not re.search(r"\.SI\(", netlist.read_text()):
        fail(f"{netlist} has no scan flops")

    # Build the simulation
    models = BUILD / "asap7_cells.v"
    if run(["bash", str(ROOT / "scripts/own/cell_models.sh"), str(models)], BUILD / "cell_models.log", 120) != 0:
        fail(f"cell models could not be written, see {BUILD / 'cell_models.log'}")
    image = BUILD / f"{name}.vvp"
    sources = [ROOT / "tb/own/scan_shift_tb.sv", netlist, models, ROOT / "tb/models/fakeram7_256x32.v", ROOT / "tb/models/fakeram_256x64.v"]
    compile_log = BUILD / f"{name}_compile.log"
    if run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)] + [str(source) for source in sources], compile_log, 900) != 0:
        fail(f"iverilog could not build the simulation, see {compile_log}")

    # Shift through every chain
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    simulation_log = BUILD / f"{name}_shift.log"
    start = time.time()
    print(f"Simulating, log in {simulation_log}", flush=True)
    process = subprocess.Popen(["timeout", str(TIMEOUT_S), "vvp", "-n", str(image)] + plusargs, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    verdict = None
    with open(simulation_log, "w") as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith(("Cycle ", "Chain ", "Shifting ")):
                print("  " + line.rstrip(), flush=True)
            if line.startswith(("SCAN PASS", "SCAN FAIL")):
                verdict = line.strip()
    if process.wait() == 124:
        fail(f"the simulation ran past {TIMEOUT_S} s")
    if process.returncode != 0:
        fail(f"vvp exited with {process.returncode}, see {simulation_log}")
    if verdict is None:
        fail(f"the simulation gave no verdict, see {simulation_log}")

    # Report
    longest = max(lengths.values())
    if verdict.startswith("SCAN FAIL"):
        fail(f"{verdict[len('SCAN FAIL: '):]} wrong after shifting, see {simulation_log}")
    print(f"PASS: scan shift through 16 chains of up to {longest} flops, {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
