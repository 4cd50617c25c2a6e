#!/usr/bin/env python3
"""Register paths of rx_clk by unit and class, with logic depth and wire share"""

import argparse
import json
import re
import sys
from collections import defaultdict

CLASSES = [
    ("multiplier stage", r"part_(low|high)_inverted|p_inverted|u_mult|_product"),
    ("squarer stage", r"square"),
    ("memory input", r"wr_data|wdata|waddr|raddr|u_macro"),
    ("adder", r"half_|_sum|total|\.z\["),
    ("slicer decision", r"error|decision|u_decide"),
]


def unit_of(name):
    found = re.match(r"(u_\w+|g_lane\[\d\]\.u_\w+)", name)
    return re.sub(r"\[\d\]", "[n]", found.group(1)) if found else "other"


def class_of(name):
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    return "other logic"


def measure(check):
    """Cells on the data path, and the share of its delay in wires"""
    points = check["source_path"]
    cells = 0
    wire = 0.0
    for before, point in zip(points, points[1:]):
        step = point["arrival"] - before["arrival"]
        if point["instance"] == before["instance"]:
            cells += 1
        else:
            wire += step
    delay = points[-1]["arrival"] - points[0]["arrival"]
    return cells, 100.0 * wire / delay if delay > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="JSON paths written by path_classes.tcl")
    parser.add_argument("--ports", help="list of the design's input ports, to leave out port paths", default=None)
    args = parser.parse_args()

    # Read the paths; an empty or unreadable report fails
    try:
        with open(args.report) as file:
            checks = json.load(file)["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"path_classes: FAIL cannot read {args.report}: {error}")
        return 1

    # Keep register paths: a port start has no instance
    rows = []
    for check in checks:
        if not check["source_path"] or not check["source_path"][0]["instance"]:
            continue
        end = check["endpoint"].replace("\\", "")
        cells, share = measure(check)
        rows.append((unit_of(end), class_of(end), check["slack"] * 1e12, cells, share, end))

    # Summarize by unit and class, worst first
    groups = defaultdict(list)
    for row in rows:
        groups[row[:2]].append(row)
    print(f"{'unit':<18} {'class':<18} {'ends':>5} {'failing':>7} {'worst ps':>9} {'depth':>5} {'wire %':>6}  worst end")
    for key, members in sorted(groups.items(), key=lambda item: min(row[2] for row in item[1])):
        worst = min(members, key=lambda row: row[2])
        failing = sum(1 for row in members if row[2] < 0)
        print(f"{key[0]:<18} {key[1]:<18} {len(members):>5} {failing:>7} {worst[2]:>9.1f} {worst[3]:>5} {worst[4]:>6.1f}  {worst[5]}")
    failing = sum(1 for row in rows if row[2] < 0)
    print(f"path_classes: {len(rows)} register ends in the report, {failing} failing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
