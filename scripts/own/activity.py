#!/usr/bin/env python3
"""Switching activity from the bench on a netlist"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "own" / "power"
RUNS = {"workload": "+test=workload", "idle": "+test=idle"}
LIBRARIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def fail(message):
    print(f"FAIL: activity: {message}", flush=True)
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


def convert_saif(raw, saif):
    # Quote the names of instances inside the design, since the SAIF reader
    # takes no slash in a plain name and looks instances up by their database
    # names, in which brackets are escaped. Nets of the top level are left
    # out, because only cell pins are annotated.
    inside = False
    dropped = 0
    with open(raw) as source, open(saif, "w") as target:
        for line in source:
            instance = re.match(r"^(\s*)\(INSTANCE (\S+)\s*$", line)
            if instance and inside:
                name = instance.group(2).replace("\\", "").replace("[", "\\\\[").replace("]", "\\\\]")
                line = f'{instance.group(1)}(INSTANCE "{name}" cell\n'
            elif instance and instance.group(2) == "dut":
                inside = True
            elif re.match(r"^\s*\(\S*/\S* \(T0", line):
                dropped += 1
                continue
            target.write(line)
    return dropped


def liberty_files():
    directory = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for library in LIBRARIES:
            found = sorted(directory.glob(f"asap7sc7p5t_{library}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no TT Liberty file for {library} {flavour} in {directory}")
            files.append(found[0])
    return files


def main():
    parser = argparse.ArgumentParser(description="Write SAIF activity of the workload and idle bench runs on a netlist")
    parser.add_argument("odb", help="placed or later database")
    parser.add_argument("--cores", type=int, default=3)
    arguments = parser.parse_args()

    odb = Path(arguments.odb)
    if not odb.is_file():
        fail(f"{odb} does not exist")
    BUILD.mkdir(parents=True, exist_ok=True)

    # Write the netlist from the database
    netlist = BUILD / "tdec.v"
    script = BUILD / "write_netlist.tcl"
    script.write_text(f"read_db {odb.resolve()}\nwrite_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}\n")
    if run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], BUILD / "write_netlist.log", 600) != 0:
        fail(f"openroad could not write the netlist, see {BUILD / 'write_netlist.log'}")

    # Build cell models from the kit's Liberty functions
    # Verilator does not take the kit's UDP models. The clock gate has no
    # Liberty function, so the project's model of it is used.
    models = BUILD / "asap7_liberty_cells.v"
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files())
    if run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {models}"], BUILD / "cell_models.log", 600) != 0:
        fail(f"yosys could not write the cell models, see {BUILD / 'cell_models.log'}")

    # Build the bench around the netlist
    sources = [ROOT / "tb/own/activity_tb.sv", ROOT / "tb/tdec_tb.sv", netlist, models] + sorted((ROOT / "tb/models").glob("*.v"))
    build_log = BUILD / "verilator.log"
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-j", str(arguments.cores), "--top-module", "activity_tb",
               "--Mdir", str(BUILD / "obj"), "-o", "activity"] + [str(source) for source in sources]
    print("Building the bench on the netlist", flush=True)
    if run(command, build_log, 3600) != 0:
        fail(f"verilator could not build the bench, see {build_log}")

    # Run the workload and the idle bench runs
    for name, plusarg in RUNS.items():
        raw = BUILD / f"{name}_raw.saif"
        saif = BUILD / f"{name}.saif"
        for path in (raw, saif):
            path.unlink(missing_ok=True)
        log = BUILD / f"run_{name}.log"
        status = run([str(BUILD / "obj/activity"), plusarg, f"+activity={raw}", "+period_ns=1"], log, 3600)
        lines = [line for line in log.read_text().splitlines() if line.strip() and not line.startswith(("- ", "FIGURE "))]
        if status != 0 or not lines or lines[-1].strip() != "BENCH PASS":
            fail(f"the {name} run did not pass on the netlist, see {log}")
        if not raw.is_file() or raw.stat().st_size == 0:
            fail(f"the {name} run wrote no activity to {raw}")
        dropped = convert_saif(raw, saif)
        print(f"{name}: {dropped} top-level nets left out of {saif}", flush=True)
        print(f"{name}: BENCH PASS, activity in {saif} ({saif.stat().st_size // 1024} KiB)", flush=True)


if __name__ == "__main__":
    main()
