#!/usr/bin/env python3
"""Bad netlists for the own checks"""

import argparse
import re
import sys
from pathlib import Path


def instance_pattern(name):
    escaped = "\\" + name.replace("\\", "") + " "
    return re.compile(r"(\n\s*\w+\s+" + re.escape(escaped) + r"\s*\(.*?\);)", re.S)


def find_instance(text, name):
    match = instance_pattern(name).search(text)
    if match is None:
        sys.exit(f"bad_netlist: instance {name} not found")
    return match


def swap_scan_links(text, chains):
    # Swap the scan inputs of two flops of chain 0, which cuts out the flops
    # between them and closes them into a loop
    members = []
    for line in Path(chains).read_text().splitlines():
        fields = line.split()
        if not line.startswith("#") and len(fields) == 4 and fields[0] == "0":
            members.append(fields[3])
    first = find_instance(text, members[10])
    second = find_instance(text, members[20])
    first_si = re.search(r"\.SI\(([^)]*)\)", first.group(1)).group(1)
    second_si = re.search(r"\.SI\(([^)]*)\)", second.group(1)).group(1)
    print(f"Swapping the scan inputs of {members[10]} ({first_si}) and {members[20]} ({second_si})")
    text = text.replace(first.group(1), first.group(1).replace(f".SI({first_si})", f".SI({second_si})"))
    return text.replace(second.group(1), second.group(1).replace(f".SI({second_si})", f".SI({first_si})"))


INSTANCE = re.compile(r"\n(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)


def pins(body):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}


def drop_reset(text, port):
    # Feed the flop behind an output port its own state, so that it keeps
    # its power-up value through reset
    for module in re.finditer(r"\nmodule .*?\nendmodule", text, re.S):
        block = module.group(0)
        instances = [(match, pins(match.group(4))) for match in INSTANCE.finditer(block)]
        net = port
        for _ in range(3):
            driver = next((item for item in instances if net in (item[1].get("Y"), item[1].get("QN"))), None)
            if driver is None or "QN" in driver[1]:
                break
            if not re.match(r"(INV|BUF)", driver[0].group(2)):
                driver = None
                break
            net = driver[1]["A"]
        if driver is None or "QN" not in driver[1]:
            continue
        match, connections = driver
        held = "bad_netlist_held"
        print(f"Removing the reset of {match.group(3)} (D was {connections['D']}, now its own state)")
        body = match.group(0).replace(f".D({connections['D']})", f".D({held})")
        inverter = f"\n  INVx1_ASAP7_75t_R bad_netlist_hold (.A({connections['QN']}), .Y({held}));"
        changed = block.replace(match.group(0), body + inverter, 1)
        changed = re.sub(r"(\n\s*wire\s)", f"\n  wire {held};\\1", changed, count=1)
        return text.replace(block, changed, 1)
    sys.exit(f"bad_netlist: no flop drives {port}")


def main():
    parser = argparse.ArgumentParser(description="Write a deliberately broken copy of a netlist")
    parser.add_argument("mode", choices=["swap-scan", "drop-reset"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", help="scan chain record, for swap-scan")
    parser.add_argument("--port", default="m_axis_tvalid", help="output port, for drop-reset")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    if arguments.mode == "swap-scan":
        text = swap_scan_links(text, arguments.chains)
    else:
        text = drop_reset(text, arguments.port)
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    print(f"Wrote {arguments.output}")


if __name__ == "__main__":
    main()
