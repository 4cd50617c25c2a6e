#!/usr/bin/env python3
"""Compare the wires of the changed layout with those of its start"""

import argparse
import sys

ALL_LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]


def read_wires(path):
    wires = {}
    with open(path) as file:
        for line in file:
            name, _, shapes = line.rstrip("\n").partition(" ")
            wires[name] = shapes
    return wires


def layers_of(shapes):
    layers = set()
    for shape in shapes.replace("{", " ").replace("}", " ").split():
        what = shape.split(":")[0].lstrip("s")
        layers.update(what.split("/"))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="layers that must keep every wire")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both layouts' wires and the nets whose connections changed
    start = read_wires(args.start)
    eco = read_wires(args.eco)
    changed = set(open(args.changed).read().split())
    print(f"compare_wires: {len(start)} nets at the start, {len(eco)} after the change, {len(changed)} changed")

    # Every other net keeps its wires exactly
    failures = []
    rerouted = sorted(name for name in set(start) | set(eco) if start.get(name) != eco.get(name))
    for name in rerouted:
        if name not in changed:
            failures.append(f"net {name} changed its wires but not its connections")
    for name in sorted(changed):
        if name not in eco:
            failures.append(f"changed net {name} is missing from the changed layout")

    # Layers that the changed nets' old and new wires touch
    touched = set()
    for name in changed:
        touched |= layers_of(start.get(name, ""))
        touched |= layers_of(eco.get(name, ""))
    unknown = touched - set(ALL_LAYERS)
    if unknown:
        failures.append(f"unknown layers {sorted(unknown)}")
    kept = [layer for layer in ALL_LAYERS if layer not in touched]
    for layer in args.held:
        if layer in touched:
            failures.append(f"layer {layer} must stay unchanged but the changed nets touch it")

    # Write the figures
    with open(args.out, "w") as file:
        file.write(f"nets_rerouted {len(rerouted)}\n")
        file.write(f"nets_changed {len(changed)}\n")
        file.write(f"layers_touched {' '.join(layer for layer in ALL_LAYERS if layer in touched)}\n")
        file.write(f"layers_unchanged {' '.join(kept)}\n")
        for name in rerouted:
            file.write(f"rerouted {name}\n")
    print(f"compare_wires: {len(rerouted)} nets rerouted; changed nets touch {' '.join(layer for layer in ALL_LAYERS if layer in touched)}")
    print(f"compare_wires: layers unchanged {' '.join(kept)}")
    for failure in failures:
        print(f"compare_wires: FAIL {failure}")
    if failures:
        return 1
    print("compare_wires: PASS only the changed nets have new wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
