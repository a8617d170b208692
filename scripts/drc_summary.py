#!/usr/bin/env python3
"""Router violation summary"""

import argparse
import collections
import re
import sys

VIOLATION = re.compile(r"^violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:\s*(.*)$")
BOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")


def read_report(path):
    records = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = VIOLATION.match(line)
            if match:
                current = {"rule": match.group(1), "sources": []}
                continue
            if current is None:
                sys.exit(f"FAIL: {path}:{number}: line outside a violation: {line.rstrip()}")
            match = SOURCES.match(line)
            if match:
                current["sources"] = match.group(1).split()
                continue
            match = BOX.match(line)
            if match:
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                current.update(x=(x0 + x1) / 2, y=(y0 + y1) / 2, layer=match.group(5))
                records.append(current)
                current = None
                continue
            if line.lstrip().startswith(("congestion", "comment")):
                continue
            sys.exit(f"FAIL: {path}:{number}: unparsed line: {line.rstrip()}")
    if current is not None:
        sys.exit(f"FAIL: {path}: last violation has no box")
    return records


def read_instances(path):
    cells = []
    macros = []
    with open(path) as dump:
        for line in dump:
            kind, name, master, *box = line.split()
            box = [float(value) for value in box]
            (macros if kind == "macro" else cells).append((name, master, box))
    return cells, macros


def table(title, counter, total, limit=12):
    print(f"\n{title}")
    for key, count in counter.most_common(limit):
        print(f"  {count:7d} {100.0 * count / total:5.1f}%  {key}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--instances", help="dump from scripts/drc_instances.tcl")
    parser.add_argument("--tile", type=float, default=10.0)
    args = parser.parse_args()

    records = read_report(args.report)
    if not records:
        sys.exit(f"FAIL: {args.report} holds no violation")
    total = len(records)
    print(f"{total} violations in {args.report}")

    # Count by layer and rule
    table("By layer", collections.Counter(r["layer"] for r in records), total)
    table("By layer and rule", collections.Counter(f'{r["layer"]} {r["rule"]}' for r in records), total, 20)

    # Count by kind of net
    def kind(record):
        names = [s.split(":", 1)[-1] for s in record["sources"] if s.startswith("net:")]
        if any(n in ("VDD", "VSS") for n in names):
            return "with a supply net"
        if any(n.startswith(("clknet", "leaf_split", "port_", "clk")) for n in names):
            return "with a clock net"
        if any(s.startswith("inst:") or s.startswith("obs:") for s in record["sources"]):
            return "with a cell or obstruction"
        return "signal nets only"
    table("By kind of source", collections.Counter(kind(r) for r in records), total)

    # Count by tile
    tiles = collections.Counter(
        (int(r["x"] // args.tile), int(r["y"] // args.tile)) for r in records)
    print(f"\nBy {args.tile:.0f} um tile: {len(tiles)} tiles hold violations")
    for (tx, ty), count in tiles.most_common(12):
        print(f"  {count:7d}  x {tx * args.tile:6.1f}-{(tx + 1) * args.tile:6.1f}  y {ty * args.tile:6.1f}-{(ty + 1) * args.tile:6.1f}")

    if not args.instances:
        return
    cells, macros = read_instances(args.instances)

    # Distance to the nearest macro
    def macro_distance(record):
        best = 1e9
        for _, _, (x0, y0, x1, y1) in macros:
            dx = max(x0 - record["x"], 0.0, record["x"] - x1)
            dy = max(y0 - record["y"], 0.0, record["y"] - y1)
            best = min(best, (dx * dx + dy * dy) ** 0.5)
        return best
    bands = collections.Counter()
    for record in records:
        distance = macro_distance(record)
        band = "over a macro" if distance == 0 else "within 2 um of a macro" if distance <= 2 else \
            "2 to 6 um from a macro" if distance <= 6 else "further"
        bands[band] += 1
    table("By distance to the nearest macro", bands, total)

    # Cells under each violation, against their share of all cells
    rows = collections.defaultdict(list)
    for name, master, (x0, y0, x1, y1) in cells:
        rows[round(y0, 3)].append((x0, x1, master))
    under = collections.Counter()
    for record in records:
        for y0, row in rows.items():
            if y0 <= record["y"] < y0 + 0.27:
                for x0, x1, master in row:
                    if x0 <= record["x"] < x1:
                        under[master.split("_ASAP7")[0]] += 1
                        break
    # A violation falls on a cell in proportion to its width, so each type's
    # share of violations is set against its share of the cell width
    width = collections.Counter()
    for _, master, (x0, _, x1, _) in cells:
        width[master.split("_ASAP7")[0]] += x1 - x0
    total_width = sum(width.values())
    print("\nCell types under violations (count, share of violations, share of cell width, ratio)")
    for master, count in under.most_common(15):
        share = count / total
        length = width[master] / total_width
        print(f"  {count:7d} {100.0 * share:5.1f}%  {100.0 * length:5.1f}%  {share / length:5.2f}  {master}")
    print("\nCell types over twice their share of cell width (at least 20 violations)")
    for master, count in sorted(under.items(), key=lambda item: -item[1] / width[item[0]]):
        ratio = (count / total) / (width[master] / total_width)
        if count >= 20 and ratio >= 2.0:
            print(f"  {count:7d}  {ratio:5.2f}  {master}")


if __name__ == "__main__":
    main()
