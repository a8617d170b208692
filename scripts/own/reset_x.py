#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "own" / "reset"
TIMEOUT_S = 1200


def fail(message):
    print(f"FAIL: reset_x: {message}", flush=True)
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


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("netlist", help="synthesized netlist (1_2_yosys.v) or a later one")
    parser.add_argument("--name", default=None, help="name of the run in build/own/reset")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        fail(f"{netlist} does not exist")
    name = arguments.name or netlist.stem
    BUILD.mkdir(parents=True, exist_ok=True)

    # Build the simulation with the overwrite SRAM models
    models = BUILD / "asap7_cells.v"
    if run(["bash", str(ROOT / "scripts/own/cell_models.sh"), str(models)], BUILD / "cell_models.log", 120) != 0:
        fail(f"cell models could not be written, see {BUILD / 'cell_models.log'}")
    image = BUILD / f"{name}.vvp"
    sources = [ROOT / "tb/own/reset_x_tb.sv", netlist, models, ROOT / "tb/models/fakeram7_256x32.v", ROOT / "tb/models/fakeram_256x64.v"]
    compile_log = BUILD / f"{name}_compile.log"
    if run(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(image)] + [str(source) for source in sources], compile_log, 900) != 0:
        fail(f"iverilog could not build the simulation, see {compile_log}")

    # Simulate from an unknown state
    simulation_log = BUILD / f"{name}_run.log"
    status = run(["vvp", "-n", str(image)], simulation_log, TIMEOUT_S)
    lines = simulation_log.read_text().splitlines()
    for line in lines:
        if line.startswith(("Holding", "Resets", "Cycle")):
            print("  " + line, flush=True)
    if status != 0:
        fail(f"vvp exited with {status}, see {simulation_log}")
    verdicts = [line for line in lines if line.startswith(("RESET PASS", "RESET FAIL"))]
    if len(verdicts) != 1:
        fail(f"the simulation gave no verdict, see {simulation_log}")

    # Report
    if verdicts[0].startswith("RESET FAIL"):
        fail(verdicts[0][len("RESET FAIL: "):])
    print(f"PASS: {verdicts[0][len('RESET PASS: '):]} on {netlist.name}", flush=True)


if __name__ == "__main__":
    main()
