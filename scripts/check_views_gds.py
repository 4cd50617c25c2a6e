#!/usr/bin/env python3
"""Read the hand-off GDS of rx_lane back with KLayout and check its top cell and outline."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--die", required=True, help="die width and height in um, as 'WIDTH HEIGHT'")
    args = parser.parse_args()
    width, height = (float(value) for value in args.die.split())

    failures = 0

    def say(text):
        print("check_views: gds: " + text, flush=True)

    def check(ok, text):
        nonlocal failures
        say(("ok   " if ok else "FAIL ") + text)
        failures += 0 if ok else 1

    # Read the stream
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        say("FAIL %s cannot be read: %s" % (args.gds, error))
        say("1 failed")
        sys.exit(1)
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [args.top], "top cells %s, expected %s alone" % (", ".join(tops) or "none", args.top))
    if tops != [args.top]:
        say("%d failed" % failures)
        sys.exit(1)

    # Count the shapes under the top and compare its outline with the die
    top = layout.cell(args.top)
    shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    instances = top.child_instances()
    check(shapes > 0 and instances > 0, "%d shapes and %d instances in %s, %d cells" % (shapes, instances, args.top, layout.cells()))
    box = top.dbbox()
    text = "outline (%.3f, %.3f) to (%.3f, %.3f) um, die %.3f x %.3f um" % (box.left, box.bottom, box.right, box.top, width, height)
    exact = all(abs(a - b) < 0.0005 for a, b in zip((box.left, box.bottom, box.right, box.top), (0.0, 0.0, width, height)))
    check(exact, text)
    say("%d failed" % failures)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
