#!/usr/bin/env python3
"""Copy a Liberty model with the delays of one arc shifted, or with one arc left out."""

import argparse
import re
import sys


def timing_groups(lines, pin):
    """Yield (first, last) line numbers of each timing group of a pin."""
    start = lines.index('    pin("%s") {' % pin)
    depth = 0
    first = None
    for number in range(start, len(lines)):
        line = lines[number]
        if line.strip() == "timing() {":
            first = number
        depth += line.count("{") - line.count("}")
        if first is not None and depth == 1 and line.strip() == "}":
            yield first, number
            first = None
        if depth == 0:
            return


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc")
    parser.add_argument("--shift", type=float, help="ps added to the arc's cell_rise and cell_fall tables")
    parser.add_argument("--drop", action="store_true", help="leave the arc out")
    args = parser.parse_args()

    lines = open(args.lib).read().split("\n")
    # Take the late group of the arc: the writer puts the early times in the group with an sdf_cond
    found = [(first, last) for first, last in timing_groups(lines, args.pin)
             if "        timing_type : %s;" % args.type in lines[first:last]
             and not any(line.strip().startswith("sdf_cond") for line in lines[first:last])]
    if len(found) != 1:
        sys.exit("views_liberty_arc: %d late %s arcs on %s, not one" % (len(found), args.type, args.pin))
    first, last = found[0]

    if args.drop:
        del lines[first:last + 1]
        print("views_liberty_arc: %s %s left out, lines %d to %d" % (args.pin, args.type, first + 1, last + 1))
    else:
        changed = 0
        table = None
        for number in range(first, last + 1):
            match = re.match(r"\s*(\w+)\(", lines[number])
            if match and match.group(1) != "values":
                table = match.group(1)
            if table in ("cell_rise", "cell_fall") and '"' in lines[number]:
                def shift(match):
                    return "%g" % (float(match.group(0)) + args.shift)
                text = lines[number]
                head, quoted, tail = text[:text.index('"')], text[text.index('"'):text.rindex('"') + 1], text[text.rindex('"') + 1:]
                lines[number] = head + re.sub(r"-?\d+(\.\d+)?", shift, quoted) + tail
                changed += 1
        if not changed:
            sys.exit("views_liberty_arc: no cell_rise or cell_fall table in the %s arc of %s" % (args.type, args.pin))
        print("views_liberty_arc: %s %s shifted by %+g ps on %d table rows" % (args.pin, args.type, args.shift, changed))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
