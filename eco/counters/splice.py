#!/usr/bin/env python3
"""Splice the routed changed nets into the connected layout's DEF"""

import argparse
import re
import sys


def net_entries(lines, start, end):
    entries = {}
    index = start
    while index < end:
        line = lines[index]
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return entries


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END " + name))
    return start + 1, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--connected", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both layouts and the nets to take from the routed one
    connected = open(args.connected).read().split("\n")
    routed = open(args.routed).read().split("\n")
    changed = [name for name in open(args.changed).read().split() if name]
    print(f"splice: {len(changed)} changed nets")

    # Find each net's entry in both NETS sections
    connected_nets = net_entries(connected, *section(connected, "NETS"))
    routed_nets = net_entries(routed, *section(routed, "NETS"))
    replacements = {}
    for name in changed:
        key = re.sub(r"([\[\]])", r"\\\1", name)
        found = [candidate for candidate in (name, key) if candidate in connected_nets]
        if not found or found[0] not in routed_nets:
            print(f"splice: FAIL net {name} is missing from one of the layouts")
            return 1
        first, last = routed_nets[found[0]]
        entry = routed[first:last]
        if not any("ROUTED" in line for line in entry):
            print(f"splice: FAIL net {name} has no wires in the routed layout")
            return 1
        replacements[connected_nets[found[0]][0]] = (connected_nets[found[0]][1], entry)

    # Write the connected layout with the new entries
    out = []
    index = 0
    while index < len(connected):
        if index in replacements:
            end, entry = replacements[index]
            out.extend(entry)
            index = end
        else:
            out.append(connected[index])
            index += 1
    with open(args.out, "w") as file:
        file.write("\n".join(out))
    print(f"splice: wrote {args.out} with {len(replacements)} nets rerouted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
