#!/usr/bin/env python3
"""Cell classes by unit of a flat gate-level netlist"""

import argparse
import collections
import re
import sys

# Cell classes by library cell name
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DLL|DHL)")
INVERTER = re.compile(r"^INV")
BUFFER = re.compile(r"^(BUF|HB)")
ADDER = re.compile(r"^(FA|HA|MAJ)")
MUX = re.compile(r"^MUX")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")

COLUMNS = ["flops", "inv_flop", "inv_adder", "inv_logic", "adders", "muxes",
           "buffers", "clock", "hold", "logic", "cells"]
HEADINGS = {
    "flops": "flops",
    "inv_flop": "inv<-flop",
    "inv_adder": "inv<-adder",
    "inv_logic": "inv<-other",
    "adders": "adders",
    "muxes": "muxes",
    "buffers": "buffers",
    "clock": "clock",
    "hold": "hold",
    "logic": "logic",
    "cells": "cells",
}

INSTANCE_START = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]+)?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|assign|module|endmodule|supply0|supply1|//|/\*)")


class NetlistError(Exception):
    pass


def read_netlist(path):
    """Instances as (cell, name, {pin: net}), and the port bits"""
    with open(path) as handle:
        lines = handle.read().split("\n")
    instances = []
    statement = None
    modules = 0
    header = False
    for number, line in enumerate(lines, 1):
        if header:
            header = ");" not in line
            continue
        if statement is not None:
            statement[2] += " " + line
            if re.search(r"\)\s*;\s*$", line):
                instances.append(statement)
                statement = None
            continue
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("module"):
            modules += 1
            header = ");" not in line
            continue
        if DECLARATION.match(line) or stripped.startswith(("*", ");")):
            continue
        match = INSTANCE_START.match(line)
        if not match:
            raise NetlistError(f"{path}:{number}: line not understood: {stripped[:80]}")
        statement = [match.group(1), match.group(2), match.group(3), number]
        if re.search(r"\)\s*;\s*$", line):
            instances.append(statement)
            statement = None
    if statement is not None:
        raise NetlistError(f"{path}:{statement[3]}: instance {statement[1]} is not closed")
    if modules != 1:
        raise NetlistError(f"{path}: {modules} modules, a flat netlist has one")
    result = []
    for cell, name, body, number in instances:
        pins = {}
        for pin, net in PIN.findall(body):
            if net.startswith("{"):
                # bus of a macro: one entry per bit, most significant first
                for bit, item in enumerate(reversed([part.strip() for part in net[1:-1].split(",")])):
                    pins[f"{pin}[{bit}]"] = item
            else:
                pins[pin] = net.strip() if net else ""
        if not pins:
            raise NetlistError(f"{path}:{number}: instance {name} has no pins")
        result.append((cell, name.lstrip("\\"), pins))
    if not result:
        raise NetlistError(f"{path}: no instances")
    return result


def output_pins(cell):
    """Output pins of a kit cell or a macro, by the kit's pin names"""
    if MACRO.match(cell):
        return None
    return {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def unit_of(name):
    """Unit of a hierarchical register or macro name, with the lane index dropped"""
    parts = name.split(".")
    if parts[0].startswith("g_lane[") and len(parts) > 2:
        return parts[1]
    if len(parts) > 1:
        return parts[0]
    return None


def classify(path):
    instances = read_netlist(path)

    # Driver of each net
    driver = {}
    readers = collections.defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        outputs = output_pins(cell)
        for pin, net in pins.items():
            if not net or net.startswith(("1'b", "1'h")):
                continue
            if outputs is None:
                # macro read data leaves on the pins whose names end in _out
                is_output = pin.split("[")[0].endswith("_out")
            else:
                is_output = pin in outputs
            if is_output:
                if net in driver:
                    raise NetlistError(f"{path}: net {net} has two drivers, {instances[driver[net]][1]} and {name}")
                driver[net] = index
            else:
                readers[net].append(index)

    # Unit of each named register or macro, then of logic by the nearest register it feeds
    unit = [None] * len(instances)
    queue = collections.deque()
    for index, (cell, name, pins) in enumerate(instances):
        if FLOP.match(cell) or LATCH.match(cell) or MACRO.match(cell) or CLOCK_GATE.match(cell):
            label = unit_of(name)
            if label:
                unit[index] = label
                queue.append(index)
    while queue:
        index = queue.popleft()
        for pin, net in instances[index][2].items():
            source = driver.get(net)
            if source is not None and unit[source] is None:
                unit[source] = unit[index]
                queue.append(source)

    # Logic that feeds only ports takes the unit of what drives it
    changed = True
    while changed:
        changed = False
        for index, (cell, name, pins) in enumerate(instances):
            if unit[index] is not None:
                continue
            for pin, net in pins.items():
                source = driver.get(net)
                if source is not None and source != index and unit[source] is not None:
                    unit[index] = unit[source]
                    changed = True
                    break
    for index in range(len(instances)):
        if unit[index] is None:
            unit[index] = "ports"

    # Count each cell in one class
    counts = collections.defaultdict(collections.Counter)
    for index, (cell, name, pins) in enumerate(instances):
        if PHYSICAL.match(cell) or MACRO.match(cell):
            continue
        row = counts[unit[index]]
        row["cells"] += 1
        if FLOP.match(cell) or LATCH.match(cell):
            row["flops"] += 1
        elif name.startswith("hold"):
            row["hold"] += 1
        elif name.startswith(("clkbuf", "clkload", "macro_clock", "macro_group", "rx_pad", "host_clk_delay",
                              "hclk_delay")) or CLOCK_GATE.match(cell):
            row["clock"] += 1
        elif INVERTER.match(cell):
            source = driver.get(pins.get("A", ""))
            source_cell = instances[source][0] if source is not None else ""
            if FLOP.match(source_cell) or LATCH.match(source_cell):
                row["inv_flop"] += 1
            elif ADDER.match(source_cell):
                row["inv_adder"] += 1
            else:
                row["inv_logic"] += 1
        elif ADDER.match(cell):
            row["adders"] += 1
        elif MUX.match(cell):
            row["muxes"] += 1
        elif BUFFER.match(cell):
            row["buffers"] += 1
        else:
            row["logic"] += 1
    return counts


def write_table(counts, title, handle):
    total = collections.Counter()
    for row in counts.values():
        total.update(row)
    width = max(len(name) for name in list(counts) + ["total"])
    handle.write(f"area_classes: {title}\n")
    handle.write("area_classes: " + f"{'unit':<{width}}" + "".join(f"{HEADINGS[c]:>11}" for c in COLUMNS) + "\n")
    for name in sorted(counts, key=lambda unit: -counts[unit]["cells"]):
        row = counts[name]
        handle.write("area_classes: " + f"{name:<{width}}" + "".join(f"{row[c]:>11}" for c in COLUMNS) + "\n")
    handle.write("area_classes: " + f"{'total':<{width}}" + "".join(f"{total[c]:>11}" for c in COLUMNS) + "\n")
    inverters = total["inv_flop"] + total["inv_adder"] + total["inv_logic"]
    handle.write(f"area_classes: {title}: {total['cells']} cells, {inverters} inverters, "
                 f"{total['hold']} hold cells\n")
    return total


# The row reads "KEY  COUNT inverters at most in TITLE; CAUSE"
def read_pending(path, key):
    held = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"area_classes: FAIL {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split(None, 1)
        if not fields or fields[0] != key:
            continue
        match = re.match(r"^([0-9][0-9,]*) inverters at most in (\w+);\s*\S", fields[1] if len(fields) > 1 else "")
        if not match:
            sys.exit(f"area_classes: FAIL {path} line {number} cannot be read: '{line}'")
        held[match.group(2)] = int(match.group(1).replace(",", ""))
    return held


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="TITLE=NETLIST, repeated")
    parser.add_argument("--out", required=True, help="table of every netlist")
    parser.add_argument("--max-inverters", action="append", default=[], help="TITLE=COUNT, a ceiling on inverters")
    parser.add_argument("--pending", help="open items, whose row KEY may hold a miss of the ceiling at its figure")
    parser.add_argument("--pending-key", default="area_classes", help="key of that row")
    args = parser.parse_args()
    held = read_pending(args.pending, args.pending_key) if args.pending else {}
    ceilings = {}
    for item in args.max_inverters:
        title, _, count = item.partition("=")
        if not count.isdigit():
            sys.exit(f"area_classes: FAIL, give --max-inverters as TITLE=COUNT, not {item}")
        ceilings[title] = int(count)
    over = []

    with open(args.out, "w") as handle:
        for item in args.netlist:
            if "=" not in item:
                sys.exit(f"area_classes: FAIL, give --netlist as TITLE=PATH, not {item}")
            title, path = item.split("=", 1)
            print(f"area_classes: reading {path}", flush=True)
            try:
                counts = classify(path)
            except (OSError, NetlistError) as error:
                print(f"area_classes: FAIL {error}")
                sys.exit(1)
            write_table(counts, title, sys.stdout)
            total = write_table(counts, title, handle)
            inverters = total["inv_flop"] + total["inv_adder"] + total["inv_logic"]
            if title in ceilings:
                ceiling = ceilings.pop(title)
                verdict = "over" if inverters > ceiling else "within"
                print(f"area_classes: {title}: {inverters} inverters, {verdict} the ceiling of {ceiling}")
                if inverters > ceiling:
                    over.append((title, inverters))
    if ceilings:
        print(f"area_classes: FAIL no netlist titled {', '.join(ceilings)} for its ceiling")
        sys.exit(1)

    # A miss within the figure of its open item is reported as open; a worse one, or a row whose
    # netlist is within its ceiling, fails
    failed = [title for title, inverters in over if title not in held or inverters > held[title]]
    for title, inverters in over:
        if title in held and inverters <= held[title]:
            print(f"area_classes: open {title}: {inverters} inverters, within the {held[title]} of the row "
                  f"{args.pending_key}")
    for title in held:
        if title not in [name for name, _ in over]:
            print(f"area_classes: FAIL {title} is within its ceiling, so the row {args.pending_key} must be removed")
            failed.append(title)
    if failed:
        print(f"area_classes: FAIL inverters over the ceiling in {', '.join(failed)}")
        sys.exit(1)
    print(f"area_classes: PASS, written to {args.out}")


if __name__ == "__main__":
    main()
